# repair_timing's swaps leave two cells of a path alone: the register that launches it (the flops come in LVT) and a
# clock gate that ends it. In run R15 the worst paths (-28.5 ps at SS on the routed database) ran from a register of
# the update unit, clocked at a leaf 605 ps after the port, into the enables of the lookup unit's clock gates near the
# root (248 ps), with every cell between them already in SLVT; the launching register in SLVT took the worst to
# -14.6 ps, and the gates in SLVT to +0.5 ps. On each path within the setup margin, the launching register and then a
# clock gate at its end (with gates set) take the next faster threshold voltage (same outline and pins), each kept
# only if the path's slack rises and the worst setup slack does not fall, and with a hold floor given (ps), only if
# the worst hold slack stays at or above it or where it was.
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base vt]} { return NULL }
  if {$vt eq "SL"} { return NULL }
  return [[ord::get_db] findMaster $base[dict get {R L L SL} $vt]]
}

# a clock gate and the copies that the clock-tree stage made of it (NAME_cloneN, NAME_cloneN_macroM, NAME_macroM),
# which were balanced together, so that they swap together: in run R15 the lookup unit's gate alone in a faster
# threshold voltage clocked its registers ahead of the record macros that they feed and missed hold by 2.3 ps, and
# every copy in SLVT met setup at +0.5 ps and hold at +0.2 ps
proc gate_family {inst} {
  set name [$inst getName]
  if {![regexp {^(.*?)(_clone[0-9]+)?(_macro[0-9]+)?$} $name -> root] || $root eq $name} {
    set root $name
  }
  set family {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_name [$other getName]
    if {[string match ICG* [[$other getMaster] getName]] && ($other_name eq $root ||
        [regexp "^[string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $root](_clone\[0-9\]+)?(_macro\[0-9\]+)?\$" $other_name])} {
      lappend family $other
    }
  }
  return $family
}

proc try_faster {inst endpoint hold_floor {clock 0}} {
  set gate [string match ICG* [[$inst getMaster] getName]]
  set cells [expr {$gate ? [gate_family $inst] : [list $inst]}]
  set full [expr {$gate || $clock}]
  set swaps {}
  foreach cell $cells {
    set master [$cell getMaster]
    set faster [faster_master $master]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
      continue
    }
    lappend swaps $cell $master $faster
  }
  if {![llength $swaps]} { return 0 }
  # a clock gate's swap moves the clock arrivals of its registers, which the timer's incremental update did not
  # carry to their endpoints in run R15 (a gate kept for a worst slack of -14.7 ps read -36.6 ps once the round
  # ended), so its slacks are read after a full update
  if {$full} { sta::delays_invalid }
  set worst [worst_slack -max]
  set hold [expr {$hold_floor ne "" ? [worst_slack -min] : 0.0}]
  set before [get_property $endpoint slack_max]
  foreach {cell master faster} $swaps { $cell swapMaster $faster }
  if {$full} { sta::delays_invalid }
  if {[get_property $endpoint slack_max] > $before && [worst_slack -max] >= min($worst, $before)
      && ($hold_floor eq "" || [worst_slack -min] >= min($hold, $hold_floor))} {
    foreach {cell master faster} $swaps {
      puts "edge swaps: [$cell getName] takes [$faster getName] for setup"
    }
    return [expr {[llength $swaps] / 3}]
  }
  foreach {cell master faster} $swaps { $cell swapMaster $master }
  if {$full} { sta::delays_invalid }
  return 0
}

proc edge_swaps {setup_margin hold_floor gates} {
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
          incr swaps [try_faster $launch $endpoint $hold_floor]
        }
        break
      }
      set capture [sta::sta_to_db_inst [$endpoint instance]]
      if {$gates && [get_property $endpoint slack_max] < $setup_margin
          && [string match ICG* [[$capture getMaster] getName]]} {
        incr swaps [try_faster $capture $endpoint $hold_floor]
      }
    }
    puts "edge swaps: round $round, [llength $ends] endpoints within $setup_margin ps, [expr {$swaps - $swaps_before}]\
      swaps, worst setup slack [format %.2f [worst_slack -max]] ps"
    if {$swaps == $swaps_before} break
  }
  return $swaps
}

# the clock buffers and gates that drive a register's clock pin, from the register up to the port
proc clock_path_cells {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set iterm [$cell findITerm A]
    } else {
      break
    }
    lappend cells $cell
  }
  return $cells
}

# a path whose cells are all in their fastest threshold voltage can still gain from an earlier launch: the clock cells
# above its launching register take the next faster threshold voltage, nearest the register first, on the same terms
# as the swaps above. Such a swap moves the clock of every register below the cell, so it is used only on the final
# database and only where sign-off would otherwise fail
proc launch_clock_swaps {setup_margin hold_floor} {
  set swaps 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin]
    set swaps_before $swaps
    set path_pins [lmap end $ends { [$end path] pins }]
    foreach pins $path_pins {
      set endpoint [lindex $pins 0]
      if {[get_property $endpoint slack_max] >= $setup_margin} continue
      set launch NULL
      foreach pin [lrange $pins 1 end] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
          set launch $inst
          break
        }
      }
      if {$launch eq "NULL" || [[$launch getMaster] isBlock]} continue
      foreach cell [clock_path_cells $launch] {
        if {[get_property $endpoint slack_max] >= $setup_margin} break
        incr swaps [try_faster $cell $endpoint $hold_floor 1]
      }
    }
    puts "launch clock swaps: round $round, [llength $ends] endpoints within $setup_margin ps, [expr {$swaps - $swaps_before}]\
      swaps, worst setup slack [format %.2f [worst_slack -max]] ps"
    if {$swaps == $swaps_before} break
  }
  return $swaps
}
