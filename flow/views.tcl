source flow/config.tcl
set_thread_count $threads
set views_dir $build_dir/views
file mkdir $views_dir
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set spef_dir $::env(VIEW_SPEF_DIR)

# one corner in a session, since with several loaded the fast view takes the slow clock-to-output
suppress_message STA 1212
if {$corner ne ""} {
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
  }
} else {
  foreach lib [concat $cell_libs(TT) $macro_libs] {
    read_liberty $lib
  }
}
read_db $build_dir/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# the top times its own drivers, so the views are written without the block's assumed one
proc read_constraints {sdc} {
  global views_dir
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set copy $views_dir/[file rootname [file tail $sdc]]_without_driver.sdc
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_sdc $copy
  file delete $copy
}

if {$corner ne ""} {
  # timing model of this corner, with the parasitics that sign-off extracts
  read_constraints flow/rpc_func.sdc
  read_spef $spef_dir/$corner.spef
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views_dir/${design_name}_$corner.lib

  # mean clock arrival at the registers, midway between early and late, for the top to balance against
  set file [open $views_dir/${design_name}_${corner}_insertion.txt w]
  set sums {}
  set counts {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set clock [get_name [get_property $pin clocks]]
    dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    dict incr counts $clock
  }
  dict for {clock sum} $sums {
    puts $file [format "%s %s %.1f ps over %d registers" $corner $clock [expr {$sum / [dict get $counts $clock]}] [dict get $counts $clock]]
  }
  close $file
  puts "views: $views_dir/${design_name}_$corner.lib"
  exit
}

if {$mode ne ""} {
  # the constraints of the mode as it was signed off, with the clock arrivals resolved to numbers
  read_sdc flow/rpc_$mode.sdc
  read_spef $spef_dir/TT.spef
  write_sdc -no_timestamp $views_dir/${design_name}_$mode.sdc
  puts "views: $views_dir/${design_name}_$mode.sdc"
  exit
}

# abstract, with every used layer obstructed, so the top routes over the block on M8 and M9 only
write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef

# pin order: one line a pin, with its edge, order along the edge from south or west, layer and centre
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge W
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge E
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge S
    set along $x
  } else {
    set edge N
    set along $x
  }
  lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}
set file [open $views_dir/$design_name.pins w]
puts $file "# pin edge order layer x_um y_um"
foreach edge {N E S W} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name layer x y
    puts $file [format "%s %s %d %s %.3f %.3f" $name $edge $order $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr order
  }
}
close $file
puts "views: $views_dir/$design_name.lef, $views_dir/$design_name.pins"
