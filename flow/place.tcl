source flow/setup.tcl

read_db $build_dir/floorplan.odb
read_sdc flow/rpc_func.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
# the platform gives clock wires 51 ohm/um, while the tree will run on M5 at 19
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# one site either side of every cell leaves the router room for pin access on M1 and M2
set_placement_padding -global -left 1 -right 1

global_placement -timing_driven -density $place_density

# port buffers
# every switching port gets a buffer of its own beside the pin; ports that meet only buffers and tied outputs need
# none, and the scan ports get theirs when the chains are stitched after the clock tree
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
set core_box [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match clk_* $name] || $name eq "scan_en"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|TIE)} [$master getName]]} { set logic 1 }
  }
  if {!$logic} continue
  # the port keeps its net, and so its name in the netlist, and the cells move to a new net behind the buffer
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$port_buffers]
  set inner [odb::dbNet_create $block port_net_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $inner
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core_box xMin]), [$core_box xMax] - 1000)}]
  set y [expr {min(max([$box yCenter], [$core_box yMin]), [$core_box yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
global_connect
puts "place: $port_buffers port buffers"

source flow/scan_stitch.tcl

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# setup at the slow corner
repair_timing -setup -setup_margin $setup_margin -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/place.odb

# cells and threshold voltages
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor
  dict incr counts $flavor
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set file [open $build_dir/place_report.txt w]
puts $file [format "cells              %d" $cells]
puts $file [format "cell_area_um2      %.1f" $cell_area]
dict for {flavor count} $counts {
  puts $file [format "%-18s %.1f" vt_${flavor}_pct [expr {100.0 * $count / $cells}]]
}
close $file

# timing at the slow corner
estimate_parasitics -placement
set report $build_dir/place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report

# snoop and fill pin registers into the grant flops
set requests [get_ports {sn_* fl_*} -filter "direction == input"]
set pin_registers [get_fanout -from $requests -flat -endpoints_only -only_cells]
set grants [get_fanin -to [get_ports {sn_ready fl_ready}] -flat -startpoints_only -only_cells]
report_checks -path_delay max -from $pin_registers -to $grants -fields {slew cap fanout} -digits 1 >> $report

save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false} $build_dir/place.png
