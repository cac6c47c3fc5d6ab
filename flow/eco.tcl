source flow/corners.tcl

# timing repair on the routed database, timed with the parasitics that sign-off extracts from it
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set spef_dir $::env(ECO_SPEF_DIR)
read_spef -corner ss $spef_dir/SS.spef
read_spef -corner ff $spef_dir/FF.spef

set report $build_dir/eco_timing.txt
puts "eco: before repair"
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# setup by threshold-voltage swaps only, which keep each cell's outline and pins, so that every routed wire stands
# an ECO that added cells had to route again: on run R6 the router took 47 minutes a pass over the whole die and
# then stopped with DRT-1231 on a pin that the ECO had not touched
# a swap outside the global router's incremental mode stopped with signal 11 in GlobalRouter::addDirtyNet
set setup_margin 5
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -verbose

# the swaps go to a list that flow/eco_apply.tcl puts on the routed database, since the repair's own updates of the
# global routes destroy the routed wires of the nets that they touch (201 nets open in run R6)
set swaps [open $build_dir/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: $name was added"
  }
  set before [dict get $masters $name]
  set after [$inst getMaster]
  if {$before eq $after} continue
  if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
    error "eco: $name changed its outline from [$before getName] to [$after getName]"
  }
  puts $swaps [list $name [$after getName]]
}
close $swaps
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: cells were removed"
}

# hold needs added delay, so it is repaired before detailed routing and here only reported
puts "eco: after repair"
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -fields {slew cap fanout} -digits 1 >> $report
