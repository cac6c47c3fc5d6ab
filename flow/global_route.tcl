source flow/corners.tcl
source flow/clock_cells.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# one site either side of every cell leaves the router room for pin access on M1 and M2
set_placement_padding -global -left 1 -right 1

# every register hangs on a leaf net: the clock-tree stage left three registers on upper nets of the tree among the
# leaf buffers' inputs (read on R8's database), and on run R8 one of them, u_request/lock_snoop_way[15], read 106 ps
# of clock-pin slew at TT against 60 ps and was clocked 73.3 ps ahead of the mean against a port window of 53.3 ps;
# each moves to the output net of the nearest leaf buffer below the same net, which has the same clock gating
proc register_clock_pins {net} {
  lmap iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock]
      && ![string match ICG* [$master getName]] ? $iterm : [continue]}
  }
}
proc hang_registers_on_leaves {block} {
  set moved {}
  foreach inst [clock_cells $block] {
    set net NULL
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { set net [$output getNet] }
    }
    if {$net eq "NULL"} continue
    set leaves {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$load getMaster] getName]]} continue
      # a buffer of the buffer step's clock round (flow/eco_buffer.tcl) splits a leaf net, which stays a leaf: in the
      # strip revision (run R17s), built from the base's final database, the 11 registers of the always-on domain's
      # leaf net moved 49 to 58 um onto the round's buffer beside the two reset-synchronizer flops
      if {[regexp {(^|/)slew[0-9]+c_buffer_[0-9]+$} [$load getName]]} continue
      set below [[$load findITerm Y] getNet]
      if {$below ne "NULL" && [llength [register_clock_pins $below]]} { lappend leaves $load }
    }
    if {![llength $leaves]} continue
    foreach iterm [register_clock_pins $net] {
      set register [$iterm getInst]
      lassign [$register getLocation] x y
      set best ""
      set best_distance Inf
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      lappend moved [$register getName]
      puts [format "global route: %s moved from %s to the leaf net of %s, %.1f um away" [$register getName] \
        [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    }
  }
  return $moved
}
hang_registers_on_leaves [ord::get_db_block]

# global route
# M2 carries the cells' pin access under the M1 and M2 rails, so it keeps the largest reduction; the router's first
# pass left about 23,000 violations at 0.45 (run R5) and at 0.55 (R6 to R8) alike. The larger reductions of R6 to R8
# (0.55, 0.30, 0.20) made the global router detour around the record banks to reach no overflow: fresh global routes
# of R8's database, each without overflow, read -100.3 ps of setup and -42.4 ps of hold with them, -25.5 and +2.4 ps
# with 0.40, 0.15 and 0.10, and -160.0 and -43.6 ps with the platform's 0.25 on every layer (more wire on M2)
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-$max_routing_layer 0.10
# the strip revision gives the global router the slack of each net on the placement estimate, so that its tenth most
# critical nets are routed first and their layers are chosen by resistance; the base, signed off without them in run
# R16, keeps its global route. In R16s the strip's global route sent the nets of the lookup clock gates' enable cone
# round detours (u_update/net9162 routed with 165 um of wire between pins 100 um apart, 114 um in the base) and read
# -121.2 ps of setup; with these settings the same database read +4.3 ps (run R17s)
set critical_nets [expr {[info exists ::env(GROUTE_CRITICAL_NETS)] ? $::env(GROUTE_CRITICAL_NETS) : 0}]
set route_args {}
if {$critical_nets > 0} {
  estimate_parasitics -placement
  set route_args [list -critical_nets_percentage $critical_nets -resistance_aware]
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route_congestion.rpt {*}$route_args -verbose
write_db $build_dir/groute_initial.odb

# repair with global-route parasitics, then legalize and reroute only the nets that moved
set setup_margin 10
# run R8 met hold at +5.0 ps here and read -5.7 ps at FF on its routed database with sign-off's parasitics, a drift of
# 10.7 ps that the routed ECO's swaps could not take up (the launching flop of the worst path had no setup to give)
set hold_margin 12
set hold_buffer_percent 3
estimate_parasitics -global_routing
# the routed wires came out longer than global route's: after routing, 337 pins of run R6 were over the 0.32 ns slew
# limit at SS (0.69 ns on a bank's select net that the placement estimate put at 0.22 ns), though this repair had
# met it on global-route wires
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
# the search for a legal site reaches across the die, as in the clock-tree stage: in the strip revision (run S8) five
# flops and a port buffer of the south-east corner, below the staging macros, found none within the default 500 sites
# and 100 rows, and legalization stopped (DPL-0036)
set legalize_reach {-max_displacement {2000 400}}
legalize_around_clocks {*}$legalize_reach
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_design.rpt

repair_timing -setup -setup_margin $setup_margin -verbose
# hold was repaired at the clock tree, so few buffers are needed here, but the routed ECO adds none; R6's repair
# spent 615 buffers, about its cap of 1%, and left -14.3 ps, and sign-off found -10.8 ps on 40 macro inputs after routing
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
global_route -start_incremental
legalize_around_clocks {*}$legalize_reach
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_timing.rpt

# legalizing the hold buffers and rerouting their nets moves hold again: run R7's repair ended at +5.2 ps, and the
# rerouted database read -11.0 ps at FF on a record macro's data input; a second round on the new wires takes up
# what moved
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
global_route -start_incremental
legalize_around_clocks {*}$legalize_reach
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_hold.rpt

# the timing repairs resize and add cells after the design repair: on run R8's routed database 76 pins in 17 nets
# were over the slew limit at SS, most of them behind weak drivers on 50 to 200 um of wire, so the design repair
# runs once more on the final global routes
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
legalize_around_clocks {*}$legalize_reach
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_final.rpt

set report $build_dir/groute_timing.txt
estimate_parasitics -global_routing
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
write_db $build_dir/groute.odb

