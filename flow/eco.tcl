source flow/corners.tcl

# timing repair on the routed database, timed with the parasitics that sign-off extracts from it
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -global -left 1 -right 1
set block [ord::get_db_block]
set spef_dir $::env(ECO_SPEF_DIR)
read_spef -corner ss $spef_dir/SS.spef
read_spef -corner ff $spef_dir/FF.spef

set report $build_dir/eco_timing.txt
puts "eco: before repair"
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report

# cells as they stand, so that only new and resized cells move and only their nets are routed again
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set setup_margin 5
set hold_margin 3
# rebuffering builds its trees from the global routes, which a routed database does not hold for every pin (run R6
# stopped with RSZ-0074 on a net of fanout 10), so the setup repair sizes, swaps and clones but does not rebuffer
repair_timing -setup -setup_margin $setup_margin -skip_buffering -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

write_db $build_dir/eco.odb

puts "eco: after repair, on the placement estimate for the new wires"
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
