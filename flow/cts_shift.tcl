source flow/corners.tcl
source flow/clock_cells.tcl

# hold in shift mode
# the functional constraints take no hold check from scan_in, and clk_core and clk_cfg meet at the shift rate only
# in shift mode, so the scan inputs and those crossings get their hold repair here (run R5 missed by 125 ps at SS)
read_db $build_dir/cts_func.odb
set ::clock_tree_built 1
read_sdc flow/rpc_shift.sdc
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so with scan_en under case analysis every
# register behind a gate was untimed in this session (sign-off times them, and found -84.1 ps at SS on scan_in[13]
# in run R6e); the repair leaves scan_en free, which times the SI paths through the gates and leaves the D paths'
# hold as in the functional mode
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement

# the capture flops of the scan inputs sit on leaves that come out up to 106 ps later than the mean arrival, against
# which the inputs are timed, once the route is in (run R6e: -84.1 ps at SS on scan_in[13], a path this repair had
# met on the placement estimate), and the routed ECO adds no cell; so the repair here gives the scan inputs 100 ps
# more than the constraints ask, as a flow margin of the implementation only (sign-off reads the constraints as
# written), which costs nothing against the half shift period that their setup has
set scan_in_hold_margin 100.0
set core_scan_in {}
for {set chain 0} {$chain < 16} {incr chain} { lappend core_scan_in "scan_in\[$chain\]" }
foreach {clock ports} [list clk_core $core_scan_in clk_cfg {scan_in[16]} clk_aon {scan_in[17]}] {
  set ports [get_ports $ports]
  if {[llength $ports] == 0} { error "shift: no scan input port for $clock" }
  set_input_delay {*}[at_mean_arrival $clock] -min -$scan_in_hold_margin $ports
}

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
