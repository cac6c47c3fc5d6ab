source flow/corners.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# global route
# M2 carries the cells' pin access under the M1 and M2 rails, so it gets the largest reduction
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route_congestion.rpt -verbose
write_db $build_dir/groute_initial.odb

# repair with global-route parasitics, then legalize and reroute only the nets that moved
set setup_margin 10
set hold_margin 15
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_design.rpt

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_timing.rpt

set report $build_dir/groute_timing.txt
estimate_parasitics -global_routing
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -fields {slew cap fanout} -digits 1 >> $report
write_db $build_dir/groute.odb

# ASAP7's technology LEF has no antenna rules, so there is nothing for repair_antennas to act on; the check runs at sign-off
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build_dir/route.odb
