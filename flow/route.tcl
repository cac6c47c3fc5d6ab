source flow/corners.tcl

read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ASAP7's technology LEF has no antenna rules, so there is nothing for repair_antennas to act on; the check runs at sign-off

# a report after every pass shows which rules the router is still working on
# a first look at a layout may stop the router early (ROUTE_PASSES), and the database then keeps its violations
set route_passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 64}]
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_passes -verbose 1

write_db $build_dir/route.odb
