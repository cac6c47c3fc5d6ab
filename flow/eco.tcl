source flow/corners.tcl

# timing repair on the routed database, timed with the parasitics that sign-off extracts from it; ECO_DATABASE=final
# repairs the final database in the same way, since the buffer step's new cells and rerouted nets come after this stage
set database [expr {[info exists ::env(ECO_DATABASE)] ? $::env(ECO_DATABASE) : "route"}]
set prefix [expr {$database eq "final" ? "eco_final" : "eco"}]
read_db $build_dir/$database.odb
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set spef_dir $::env(ECO_SPEF_DIR)
read_spef -corner ss $spef_dir/SS.spef
read_spef -corner ff $spef_dir/FF.spef

set report $build_dir/${prefix}_timing.txt
puts "eco: before repair"
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report

# the final database is changed only where it misses setup or hold
if {$database eq "final" && [worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
  close [open $build_dir/${prefix}_swaps.txt w]
  puts "eco: the final database meets setup and hold, nothing changed"
  exit
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# setup by threshold-voltage swaps only, which keep each cell's outline and pins, so that every routed wire stands
# an ECO that added cells had to route again: on run R6 the router took 47 minutes a pass over the whole die and
# then stopped with DRT-1231 on a pin that the ECO had not touched
# a swap outside the global router's incremental mode stopped with signal 11 in GlobalRouter::addDirtyNet
set setup_margin 5
# pin swaps, cloning and buffering are ruled out, since the applied list carries only masters (run R15: 3 pin swaps
# that the routed database would not have got)
set repair_args [list -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -verbose]

# the setup repair's swap sequence may also take a larger drive in the new threshold voltage (run S15: AO21x1 in R
# to AO21x2 in L), whose outline differs; such a cell takes the new threshold voltage at its old drive, or keeps its
# old master where that has no twin, is held from further change, and the repair runs again, so that it looks for
# swaps elsewhere on the path (run R15: one such buffer, BUFx3 to BUFx6f, left setup at -3.0 ps after one round)
proc same_outline {a b} {
  expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]}
}
set redriven 0
set kept 0
set held {}
global_route -start_incremental
for {set setup_round 1} {$setup_round <= 4} {incr setup_round} {
  repair_timing {*}$repair_args
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    set before [dict get $masters $name]
    set after [$inst getMaster]
    if {$before eq $after || [same_outline $before $after]} continue
    set twin NULL
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$after getName] -> vt] && [regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$before getName] -> base]} {
      set twin [[ord::get_db] findMaster $base$vt]
    }
    if {$twin ne "NULL" && [same_outline $before $twin]} {
      puts "eco: $name takes [$twin getName] in place of [$after getName], which has another outline"
      $inst swapMaster $twin
      incr redriven
    } else {
      puts "eco: $name keeps [$before getName] in place of [$after getName], which has another outline"
      $inst swapMaster $before
      incr kept
    }
    $inst setDoNotTouch 1
    lappend held $inst
    incr changed
  }
  puts "eco: setup round $setup_round, worst setup slack [format %.2f [worst_slack -max]] ps, $changed cells held at their outline"
  if {!$changed} break
}
foreach inst $held { $inst setDoNotTouch 0 }
puts "eco: $redriven resized cells took their old drive in the new threshold voltage, $kept kept their old master"

# hold by swaps to a slower threshold voltage (SLVT to LVT, LVT to RVT), which add delay on the data path without a
# cell (run R6's routed database with sign-off's parasitics: hold from -10.8 to +2.0 ps at FF with 114 swaps, setup
# unchanged at +6.4 ps): on each path that misses hold, from its endpoint back to the register that launches it, a cell of the data
# path is swapped while the setup slack at its output stays above the floor, until the path meets hold; clock cells
# and macros are left alone
source flow/clock_cells.tcl
set hold_margin 2.0
set hold_setup_floor 20.0
set tree {}
foreach inst [clock_cells $block] { dict set tree [$inst getName] 1 }
proc slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base vt]} { return NULL }
  if {$vt eq "R"} { return NULL }
  return [[ord::get_db] findMaster $base[dict get {SL L L R} $vt]]
}
proc hold_rounds {} {
  global hold_margin hold_setup_floor tree hold_swaps hold_reverted
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
    if {![llength $ends]} break
    set swaps_before $hold_swaps
    # the paths are read before any swap, since a swap frees the timer's paths
    set path_pins [lmap end $ends { [$end path] pins }]
    foreach pins $path_pins {
      set endpoint [lindex $pins 0]
      foreach pin [lrange $pins 1 end] {
        if {[get_property $endpoint slack_min] >= $hold_margin} break
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[dict exists $tree [$inst getName]] || [[$inst getMaster] isBlock]} break
        set master [$inst getMaster]
        set slower [slower_master $master]
        if {$slower ne "NULL"} {
          $inst swapMaster $slower
          if {[get_property $pin slack_max] < $hold_setup_floor} {
            $inst swapMaster $master
            incr hold_reverted
          } else {
            incr hold_swaps
          }
        }
        # the launching register ends the data path
        if {[$master findMTerm CLK] ne "NULL"} break
      }
      # a data path that can give no more: the capturing register's hold time depends on its threshold voltage (run
      # R15: a port's path of six RVT buffers into an LVT register missed by 0.2 ps, and met at +2.8 ps with the
      # register in RVT), so the register takes the threshold voltage with the most hold slack at its data pin,
      # while its own outputs keep the setup floor and their hold slack within the margin
      set capture [sta::sta_to_db_inst [$endpoint instance]]
      if {[get_property $endpoint slack_min] < $hold_margin && $capture ne "NULL"} {
        set master [$capture getMaster]
        if {[$master findMTerm CLK] ne "NULL" && ![$master isBlock] && ![string match ICG* [$master getName]] &&
            ![dict exists $tree [$capture getName]] &&
            [regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base vt]} {
          set best $master
          set best_slack [get_property $endpoint slack_min]
          foreach other {R L SL} {
            set candidate [[ord::get_db] findMaster $base$other]
            if {$candidate eq "NULL" || $candidate eq $master || [$candidate getWidth] != [$master getWidth]} continue
            $capture swapMaster $candidate
            set fits [expr {[get_property $endpoint slack_max] >= $hold_setup_floor}]
            foreach out [get_pins -of_objects [$endpoint instance]] {
              if {[get_property $out direction] ne "output"} continue
              if {[get_property $out slack_max] < $hold_setup_floor ||
                  [get_property $out slack_min] < $hold_margin} {
                set fits 0
              }
            }
            if {$fits && [get_property $endpoint slack_min] > $best_slack} {
              set best $candidate
              set best_slack [get_property $endpoint slack_min]
            }
          }
          $capture swapMaster $best
          if {$best ne $master} {
            puts "eco: [$capture getName] takes [$best getName] for hold at its data pin"
            incr hold_swaps
          }
        }
      }
    }
    puts "eco: hold round $round, [llength $ends] endpoints within $hold_margin ps, [expr {$hold_swaps - $swaps_before}] swaps"
    if {$hold_swaps == $swaps_before} break
  }
}
set hold_swaps 0
set hold_reverted 0
hold_rounds
puts "eco: $hold_swaps cells swapped to a slower threshold voltage for hold, $hold_reverted swaps undone for setup"

# the launching registers and the clock gates at the ends of the paths still within the setup margin
# (flow/edge_swaps.tcl). A faster clock gate clocks its registers a few picoseconds earlier, and here no buffer can
# be added for hold, so a swap is kept only while the worst hold slack stays above -3 ps (or where it was), which the
# hold rounds then take up, as they did the 0.2 ps miss at a port register that R15's gates in SLVT left; the pass
# runs after the hold rounds, and they run once more after it
source flow/edge_swaps.tcl
set edge_hold_floor -3.0
edge_swaps $setup_margin $edge_hold_floor 1
if {$database eq "final"} {
  launch_clock_swaps $setup_margin $edge_hold_floor
}

hold_rounds
puts "eco: $hold_swaps cells swapped to a slower threshold voltage for hold in all, $hold_reverted swaps undone for setup"


# the swaps go to a list that flow/eco_apply.tcl puts on the routed database, since the repair's own updates of the
# global routes destroy the routed wires of the nets that they touch (201 nets open in run R6)
set swaps [open $build_dir/${prefix}_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: $name was added"
  }
  set before [dict get $masters $name]
  set after [$inst getMaster]
  if {$before eq $after} continue
  if {![same_outline $before $after]} {
    error "eco: $name changed its outline from [$before getName] to [$after getName]"
  }
  puts $swaps [list $name [$after getName]]
}
close $swaps
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: cells were removed"
}

# hold misses that need more than a slower threshold voltage can give stay in the report, since a buffer would need
# the router
puts "eco: after repair"
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -fields {slew cap fanout} -digits 1 >> $report
