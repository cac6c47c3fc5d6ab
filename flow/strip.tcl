source flow/corners.tcl
source flow/clock_cells.tcl

# the base's routed database, without its fill, wires and grid; the strip is routed in full. With STRIP_KEEP_WIRES=1
# the global-route stage puts the base's wires back on every net that the strip leaves unchanged (flow/strip_wires.tcl),
# which did not shorten the route (runs S12, S13). The wires cannot stay through the repairs below: with them in place,
# the setup repair's rebuffering stopped with signal 11 in Resizer::makeBufferedNet (run S12)
set base_dir $::env(BASE_DIR)
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -global -left 1 -right 1
set block [ord::get_db_block]

remove_fillers
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  # the base's guides would stand for routes to pins that have moved (EST-0026 in run S6)
  $net clearGuides
  $net clearTracks
}
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] { odb::dbBPin_destroy $bpin }
}

# strip height
# the south neighbour takes a full-width strip of 7% of the base's free placement area, rounded up to whole rows
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [ord::microns_to_dbu $macro_halo]
set halo_area 0.0
set macro_floor [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo_area [expr {$halo_area + double([$box getDX] + 2 * $halo) * ([$box getDY] + 2 * $halo)}]
  set macro_floor [expr {min($macro_floor, [$box yMin] - $halo)}]
}
set free_area [expr {double([$core dx]) * [$core dy] - $halo_area}]
set strip_rows [expr {int(ceil($strip_fraction * $free_area / [$core dx] / $row_height))}]
set strip [expr {$strip_rows * $row_height}]
set core_floor [expr {[$core yMin] + $strip}]
set die_floor [expr {[$die yMin] + $strip}]
# the base left the strip plus one halo below the lowest macros, unrounded, so whole rows may take a little of that halo
if {$core_floor >= $macro_floor + $halo} {
  error "strip: the reduced core edge at [ord::dbu_to_microns $core_floor] um reaches a macro"
}
puts [format "strip: %.3f um left below the lowest macros" [ord::dbu_to_microns [expr {$macro_floor + $halo - $core_floor}]]]
puts [format "strip: %d rows, %.3f um, %.1f um2 of %.1f um2 free (%.2f%%)" $strip_rows [ord::dbu_to_microns $strip] \
  [expr {[ord::dbu_to_microns $strip] * [ord::dbu_to_microns [$core dx]]}] [expr {$free_area / 1e6}] \
  [expr {100.0 * $strip * [$core dx] / $free_area}]]

# outline, rows and tracks
# the chip frame is kept, so north, east and west pins and the macros keep their coordinates; the die's lower
# edge moves up by the strip, and the tracks keep their positions
$block setDieArea [odb::new_Rect [$die xMin] $die_floor [$die xMax] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] $core_floor [$core xMax] [$core yMax]]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < $core_floor} { odb::dbRow_destroy $row }
}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set patterns_x {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} { lappend patterns_x [$grid getGridPatternX $index] }
  set patterns_y {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} { lappend patterns_y [$grid getGridPatternY $index] }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $patterns_y {
    lassign $pattern origin count step
    set skip [expr {$origin < $die_floor ? ($die_floor - $origin + $step - 1) / $step : 0}]
    $grid addGridPatternY [expr {$origin + $skip * $step}] [expr {$count - $skip}] $step
  }
}

# south pins move up with the edge, in their order and at their pitch
set moved_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {VDD VSS}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} continue
      set layer [[$box getTechLayer] getName]
      set size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns $die_floor]]
      place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size -force_to_die_boundary
      incr moved_pins
    }
  }
}
puts "strip: $moved_pins south pins moved up"

# standard cells
# hold buffers in the strip go, since legalization would scatter their chains over the rows above, 50 um apart in
# run S6; hold repair builds them again after legalization
# the buffers go to remove_buffers as objects, since their escaped names match no pattern, and never as an empty
# list, which would remove every buffer
set strip_holds {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {$y < $core_floor && [regexp {(^|/)hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend strip_holds [sta::find_instance [$inst getName]]
  }
}
set cells_before [llength [$block getInsts]]
if {[llength $strip_holds]} {
  remove_buffers {*}$strip_holds
}
if {$cells_before - [llength [$block getInsts]] != [llength $strip_holds]} {
  error "strip: remove_buffers took [expr {$cells_before - [llength [$block getInsts]]}] cells, not the [llength $strip_holds] hold buffers"
}
puts "strip: [llength $strip_holds] hold buffers in the strip removed"

# taps in the strip go. The cells of a band above the old edge are spread again over that band less the strip, column
# by column and in their vertical order, at the band's mean density. Lifted onto the new lowest row instead, the
# strip's cells filled the ten rows above the new edge to 96 to 101% of their sites at x 40 to 160 um (run S14, on
# R11's database), against 58 to 88% in the base, and the router's second pass left 6,754 of its 11,890 violations
# (base: 4,739 in all) within 12 um of that edge. The band reaches the macros' halo, or 40 um where no macro is near;
# under the staging macros no row is left below their halo, so those few cells move onto the new lowest row and
# legalization takes them sideways
set strip_band 40.0
set strip_column 10.0
set band_top_limit [expr {[$core yMin] + [ord::microns_to_dbu $strip_band]}]
set column_width [ord::microns_to_dbu $strip_column]
set columns [expr {int(ceil(double([$core xMax]) / $column_width))}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set tapped 0
set lifted 0
set spread 0
array set column_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  if {[$master getName] eq $tap_cell} {
    if {$y < $core_floor} {
      odb::dbInst_destroy $inst
      incr tapped
    }
    continue
  }
  if {$y >= $band_top_limit} continue
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2) / $column_width}]
  lappend column_cells($column) $inst
}
for {set column 0} {$column < $columns} {incr column} {
  if {![info exists column_cells($column)]} continue
  # the band's top in this column: the limit, or the lowest macro halo above the column
  set left [expr {$column * $column_width}]
  set right [expr {$left + $column_width}]
  set top $band_top_limit
  foreach box $macro_boxes {
    if {[$box xMax] + $halo > $left && [$box xMin] - $halo < $right} {
      set top [expr {min($top, [$box yMin] - $halo)}]
    }
  }
  if {$top - $core_floor < 4 * $row_height} {
    foreach inst $column_cells($column) {
      lassign [$inst getLocation] x y
      if {$y >= $core_floor} continue
      $inst setLocation $x $core_floor
      $inst setPlacementStatus PLACED
      incr lifted
    }
    continue
  }
  # cells below the band's top, in their vertical order, each at the height that its share of the band's cell area
  # reaches in the reduced band
  set cells {}
  set total 0.0
  foreach inst $column_cells($column) {
    set box [$inst getBBox]
    if {[$box yMax] > $top} continue
    lappend cells [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst [expr {double([$box getDX]) * [$box getDY]}]]
    set total [expr {$total + double([$box getDX]) * [$box getDY]}]
  }
  if {$total == 0} continue
  set below 0.0
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell center inst area
    set box [$inst getBBox]
    set height [$box getDY]
    set in_strip [expr {[$box yMin] < $core_floor}]
    set new_center [expr {$core_floor + ($top - $core_floor) * ($below + $area / 2) / $total}]
    set new_y [expr {max($core_floor, min($top - $height, round($new_center - $height / 2.0)))}]
    $inst setLocation [$box xMin] $new_y
    $inst setPlacementStatus PLACED
    set below [expr {$below + $area}]
    if {$in_strip} { incr lifted } else { incr spread }
  }
}
puts "strip: $tapped taps removed, $lifted cells lifted out of the strip, $spread cells above it spread again"

# grid
# the horizontal straps keep their places in the chip's frame, so that the kept wires meet the grid they were routed
# beside; pdngen counts a strap's offset from the core's lower edge, which moves up by the strip
set pdn_frame_shift [ord::dbu_to_microns $strip]
source flow/pdn.tcl
write_db $build_dir/floorplan.odb

detailed_placement -max_displacement {2000 400}
check_placement -verbose

# repair on the placement estimate, as the base's clock-tree stage does
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 15 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose
# the repair's cells are legalized around the clock tree, which the first legalization has placed: in run S7 a plain
# legalization here moved clock buffers too and took hold from +10.0 to -66.5 ps; a second round takes up what the
# legalization moved
legalize_around_clocks -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose
legalize_around_clocks -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

write_db $build_dir/cts.odb

estimate_parasitics -placement
set report $build_dir/cts_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report
