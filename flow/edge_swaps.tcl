# repair_timing's swaps leave two cells of a path alone: the register that launches it (the flops come in LVT) and a
# clock gate that ends it. In run R15 the worst paths (-28.5 ps at SS on the routed database) ran from a register of
# the update unit, clocked at a leaf 605 ps after the port, into the enables of the lookup unit's clock gates near the
# root (248 ps), with every cell between them already in SLVT; the launching register in SLVT took the worst to
# -14.6 ps, and the gates in SLVT to +0.5 ps. On each path within the setup margin, the launching register and then a
# clock gate at its end (with gates set) take the next faster threshold voltage (same outline and pins), each kept
# only if the path's slack rises and the worst setup slack does not fall, and with hold_guard set, only if the worst
# hold slack stays at or above zero or where it was.
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base vt]} { return NULL }
  if {$vt eq "SL"} { return NULL }
  return [[ord::get_db] findMaster $base[dict get {R L L SL} $vt]]
}

proc try_faster {inst endpoint hold_guard} {
  set master [$inst getMaster]
  set faster [faster_master $master]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
    return 0
  }
  # a clock gate's swap moves the clock arrivals of its registers, which the timer's incremental update did not
  # carry to their endpoints in run R15 (a gate kept for a worst slack of -14.7 ps read -36.6 ps once the round
  # ended), so its slacks are read after a full update
  set gate [string match ICG* [$master getName]]
  if {$gate} { sta::delays_invalid }
  set worst [worst_slack -max]
  set hold [expr {$hold_guard ? [worst_slack -min] : 0.0}]
  set before [get_property $endpoint slack_max]
  $inst swapMaster $faster
  if {$gate} { sta::delays_invalid }
  if {[get_property $endpoint slack_max] > $before && [worst_slack -max] >= min($worst, $before)
      && (!$hold_guard || [worst_slack -min] >= min($hold, 0.0))} {
    puts "edge swaps: [$inst getName] takes [$faster getName] for setup"
    return 1
  }
  $inst swapMaster $master
  if {$gate} { sta::delays_invalid }
  return 0
}

proc edge_swaps {setup_margin hold_guard gates} {
  set swaps 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin]
    set swaps_before $swaps
    # the paths are read before any swap, since a swap frees the timer's paths
    set path_pins [lmap end $ends { [$end path] pins }]
    foreach pins $path_pins {
      set endpoint [lindex $pins 0]
      if {[get_property $endpoint slack_max] >= $setup_margin} continue
      # the launching register: the first cell back from the endpoint with a clock pin
      foreach pin [lrange $pins 1 end] {
        if {[get_property $pin direction] ne "output"} continue
        set launch [sta::sta_to_db_inst [$pin instance]]
        set master [$launch getMaster]
        if {[$master findMTerm CLK] eq "NULL"} continue
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
          incr swaps [try_faster $launch $endpoint $hold_guard]
        }
        break
      }
      set capture [sta::sta_to_db_inst [$endpoint instance]]
      if {$gates && [get_property $endpoint slack_max] < $setup_margin
          && [string match ICG* [[$capture getMaster] getName]]} {
        incr swaps [try_faster $capture $endpoint $hold_guard]
      }
    }
    puts "edge swaps: round $round, [llength $ends] endpoints within $setup_margin ps, [expr {$swaps - $swaps_before}]\
      swaps, worst setup slack [format %.2f [worst_slack -max]] ps"
    if {$swaps == $swaps_before} break
  }
  return $swaps
}
