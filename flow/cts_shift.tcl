source flow/corners.tcl
source flow/clock_cells.tcl

# hold in shift mode
# the functional constraints take no hold check from scan_in, and clk_core and clk_cfg meet at the shift rate only
# in shift mode, so the scan inputs and those crossings get their hold repair here (run R5 missed by 125 ps at SS)
read_db $build_dir/cts_func.odb
set ::clock_tree_built 1
read_sdc flow/rpc_shift.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement

set hold_margin 10
set hold_buffer_percent 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
legalize_around_clocks -max_displacement {2000 400}
check_placement -verbose

write_db $build_dir/cts.odb

estimate_parasitics -placement
set report $build_dir/cts_shift_timing.txt
report_worst_slack -min > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
