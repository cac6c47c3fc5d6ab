source flow/config.tcl
set base_path [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "build/flow/final.odb"}]
set strip_path [expr {[info exists ::env(STRIP_DB)] ? $::env(STRIP_DB) : "build/strip/final.odb"}]
foreach path [list $base_path $strip_path] {
  if {![file exists $path]} {
    puts "check_strip: FAIL, no database $path"
    exit 1
  }
}
read_db $strip_path
set strip [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set base [[$base_db getChip] getBlock]
set failures 0

proc verdict {name passed text} {
  global failures
  puts [format "%-12s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $text]
  if {!$passed} { incr failures }
}

proc microns {value} { ord::dbu_to_microns $value }

proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 1} { return "" }
  lindex $boxes 0
}

# outline and strip height
set base_die [$base getDieArea]
set strip_die [$strip getDieArea]
set base_core [$base getCoreArea]
set strip_core [$strip getCoreArea]
set shift [expr {[$strip_die yMin] - [$base_die yMin]}]
set same_sides [expr {[$strip_die xMin] == [$base_die xMin] && [$strip_die xMax] == [$base_die xMax]
  && [$strip_die yMax] == [$base_die yMax] && [$strip_core yMin] - [$base_core yMin] == $shift}]
set halo_area 0.0
foreach inst [$base getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo_area [expr {$halo_area + ([microns [$box getDX]] + 2 * $macro_halo) * ([microns [$box getDY]] + 2 * $macro_halo)}]
}
set base_free [expr {[microns [$base_core dx]] * [microns [$base_core dy]] - $halo_area}]
set strip_area [expr {[microns $shift] * [microns [$base_core dx]]}]
verdict outline [expr {$same_sides && $strip_area >= $strip_fraction * $base_free}] \
  [format "south edge up by %.3f um, %.1f um2 given up against %.0f%% of %.1f um2 free (%.1f um2), other edges %s" \
    [microns $shift] $strip_area [expr {100 * $strip_fraction}] $base_free [expr {$strip_fraction * $base_free}] \
    [expr {$same_sides ? "kept" : "moved"}]]

# macros at the base's positions and orientations
set macros 0
set moved {}
foreach inst [$base getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set other [$strip findInst [$inst getName]]
  if {$other eq "NULL" || [$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
    lappend moved [$inst getName]
  }
}
verdict macros [expr {$macros > 0 && [llength $moved] == 0}] \
  "[expr {$macros - [llength $moved]}] of $macros macros at the base's position and orientation[expr {[llength $moved] ? ", moved: [lrange $moved 0 4]" : ""}]"

# pins: north, east and west unchanged, south shifted with the edge in the same order and pitch
set kept 0
set changed {}
set south_base {}
set south_strip {}
set low_side {}
# the specification keeps east and west pins out of the southern 15% of each edge
set side_keepout 0.15
set side_floor [expr {[$strip_die yMin] + int($side_keepout * [$strip_die dy])}]
foreach bterm [$base getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set old [pin_box $bterm]
  set other [$strip findBTerm $name]
  set new [expr {$other eq "NULL" ? "" : [pin_box $other]}]
  if {$old eq "" || $new eq ""} {
    lappend changed $name
    continue
  }
  lassign $old layer lx ly ux uy
  if {$ly == [$base_die yMin]} {
    lappend south_base [list $name $lx]
    lappend south_strip [list $name [lindex $new 1]]
    if {$new ne [list $layer $lx [expr {$ly + $shift}] $ux [expr {$uy + $shift}]]} { lappend changed $name }
    continue
  }
  if {$new ne $old} {
    lappend changed $name
  } else {
    incr kept
  }
  if {($lx == [$base_die xMin] || $ux == [$base_die xMax]) && $ly < $side_floor} { lappend low_side $name }
}
set order_base [lmap entry [lsort -integer -index 1 $south_base] {lindex $entry 0}]
set order_strip [lmap entry [lsort -integer -index 1 $south_strip] {lindex $entry 0}]
verdict pins [expr {[llength $changed] == 0 && $order_base eq $order_strip}] \
  [format "%d north, east and west pins kept, %d south pins moved up %.3f um in the base's order and pitch, %d differ%s" \
    $kept [llength $south_base] [microns $shift] [llength $changed] \
    [expr {[llength $changed] ? ": [lrange $changed 0 4]" : ""}]]
verdict pin_zone [expr {[llength $low_side] == 0}] \
  [format "no east or west pin below %.3f um (%.0f%% of the reduced edge)%s" [microns $side_floor] \
    [expr {100 * $side_keepout}] [expr {[llength $low_side] ? ", but [llength $low_side]: [lrange $low_side 0 4]" : ""}]]

if {$failures} {
  puts "check_strip: $failures checks failed on $strip_path against $base_path"
  exit 1
}
puts "check_strip: all checks pass on $strip_path against $base_path"
