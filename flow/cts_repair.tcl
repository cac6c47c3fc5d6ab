source flow/corners.tcl
source flow/clock_cells.tcl

read_db $build_dir/cts_tree.odb
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
# one site either side of every cell leaves the router room for pin access on M1 and M2
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement

report_clock_skew > $build_dir/cts_skew_before.txt

set setup_margin 15
# sign-off extracts from the routed wires, so hold gets a margin over the placement estimate
set hold_margin 10
set hold_buffer_percent 30
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
# hold buffers gather at the macro pins, so they may travel further than the default to a free site
legalize_around_clocks -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

write_db $build_dir/cts_func.odb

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
