source flow/corners.tcl

read_db $build_dir/cts_tree.odb
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
estimate_parasitics -placement

# mean clock arrival at the registers of one clock, slow corner
proc register_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# clk_cfg balanced to clk_core
# the AXI registers exchange data with clk_core every cycle, so their small tree is delayed at its root to clk_core's insertion delay
set cfg_delay_buffer BUFx4_ASAP7_75t_L
set core_latency [register_latency clk_core]
set cfg_latency [register_latency clk_cfg]
puts [format "cts: register latency clk_core %.1f ps, clk_cfg %.1f ps" $core_latency $cfg_latency]
set port_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set delay_x [ord::dbu_to_microns [$port_box xCenter]]
set delay_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 2.0}]
proc delay_clk_cfg {stage x y} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [[[$block findBTerm clk_cfg] getNet] getITerms] {
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell $::cfg_delay_buffer -net clk_cfg -load_pins $loads -location [list $x $y] \
    -buffer_name clk_cfg_delay_$stage -net_name clk_cfg_delay_$stage
}
# one buffer measures the step, then the shortfall is filled in steps of half of what remains
set stage 0
set step 0.0
while {$cfg_latency < $core_latency - 10.0 && $stage < 40} {
  set count [expr {$stage == 0 ? 1 : max(1, int(($core_latency - $cfg_latency) / $step / 2))}]
  for {set k 0} {$k < $count} {incr k} {
    delay_clk_cfg $stage $delay_x $delay_y
    incr stage
  }
  estimate_parasitics -placement
  set latency [register_latency clk_cfg]
  set step [expr {max(5.0, ($latency - $cfg_latency) / $count)}]
  set cfg_latency $latency
}
puts [format "cts: %d delay buffers on clk_cfg, register latency now %.1f ps" $stage $cfg_latency]
detailed_placement
estimate_parasitics -placement

report_clock_skew > $build_dir/cts_skew_before.txt

set setup_margin 15
# sign-off extracts from the routed wires, so hold gets a margin over the placement estimate
set hold_margin 10
set hold_buffer_percent 30
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
# hold buffers gather at the macro pins, so they may travel further than the default to a free site
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

write_db $build_dir/cts.odb

# clock tree and timing at both corners
estimate_parasitics -placement
set report $build_dir/cts_timing.txt
report_clock_skew > $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $report
report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -fields {slew cap fanout} -digits 1 >> $report
