source flow/config.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
read_db $database

set utilization_tolerance 0.02
set failures 0

proc verdict {name passed text} {
  global failures
  puts [format "%-12s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $text]
  if {!$passed} { incr failures }
}

proc microns {value} { ord::dbu_to_microns $value }

proc box_area {box} {
  lassign $box lx ly ux uy
  expr {max(0.0, $ux - $lx) * max(0.0, $uy - $ly)}
}

proc overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  list [expr {max($alx, $blx)}] [expr {max($aly, $bly)}] [expr {min($aux, $bux)}] [expr {min($auy, $buy)}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set die [$block getDieArea]
set die_top [microns [$die yMax]]
set die_right [microns [$die xMax]]

# outline frozen at RTL freeze, in either direction
set frozen_core {2.160 2.160 209.736 140.670}
set frozen_die {0.000 0.000 211.896 142.830}
set die_box [list [microns [$die xMin]] [microns [$die yMin]] $die_right $die_top]
set problems {}
foreach {name box frozen} [list core $core_box $frozen_core die $die_box $frozen_die] {
  foreach value $box limit $frozen {
    if {abs($value - $limit) > 0.0005} {
      lappend problems "$name is [join $box { }], frozen at [join $frozen { }]"
      break
    }
  }
}
verdict outline [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems {, }] : [format "core %.3f x %.3f um, die %.3f x %.3f um, as frozen" \
    $core_width [expr {$core_uy - $core_ly}] $die_right $die_top]}]

set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + [box_area [inst_box $inst]]}]
    lappend cells $inst
  }
}

# utilization of the free placement area
set free_area [box_area $core_box]
set halos {}
foreach inst $macros {
  lassign [inst_box $inst] lx ly ux uy
  set halo [list [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}]]
  lappend halos $inst $halo
  set free_area [expr {$free_area - [box_area [overlap $halo $core_box]]}]
}
# the target holds for the routed design, so the placed cells are scaled by the growth that the trees and repair add
set utilization [expr {$cell_area * $final_growth / $free_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2 free once routed (%.1f%% placed, growth %.3f), target %.0f%% +- %.0f" \
    [expr {100 * $utilization}] $free_area [expr {100 * $cell_area / $free_area}] $final_growth \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# macros inside the core, apart, and clear of the southern strip
set strip_height [expr {$strip_fraction * $free_area / $core_width + $macro_halo}]
set problems {}
foreach {inst halo} $halos {
  lassign [inst_box $inst] lx ly ux uy
  if {$lx < $core_lx || $ux > $core_ux || $uy > $core_uy} {
    lappend problems "[$inst getName] leaves the core"
  }
  if {$ly < $core_ly + $strip_height - 0.001} {
    lappend problems [format "%s lies %.2f um into the southern strip" [$inst getName] [expr {$core_ly + $strip_height - $ly}]]
  }
  foreach {other other_halo} $halos {
    if {$other ne $inst && [box_area [overlap $halo [inst_box $other]]] > 0} {
      lappend problems "[$other getName] lies in the halo of [$inst getName]"
    }
  }
}
verdict macros [expr {![llength $problems]}] \
  [format "%d macros, strip %.2f um%s" [llength $macros] $strip_height [expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]]

# no standard cell in a halo
set intruders 0
foreach inst $cells {
  set box [inst_box $inst]
  foreach {macro halo} $halos {
    if {[box_area [overlap $box $halo]] > 1e-6} {
      incr intruders
      break
    }
  }
}
verdict halos [expr {$intruders == 0}] "$intruders cells inside a macro halo of $macro_halo um"

# orientation: bank halves face each other across the channel, staging macros face west
set problems {}
set banks {}
set staging {}
foreach inst $macros {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 {
      regexp {u_bank[^0-9]*([0-9]+)} $name -> bank
      dict set banks $bank [expr {[string match *u_lo* $name] ? "lo" : "hi"}] $inst
    }
    fakeram7_64x256 { lappend staging $inst }
  }
}
dict for {bank halves} $banks {
  if {![dict exists $halves lo] || ![dict exists $halves hi]} {
    lappend problems "bank $bank lacks a half"
    continue
  }
  set lo [dict get $halves lo]
  set hi [dict get $halves hi]
  lassign [inst_box $lo] lo_lx lo_ly lo_ux
  lassign [inst_box $hi] hi_lx hi_ly
  set channel [expr {$hi_lx - $lo_ux}]
  if {[$lo getOrient] ne "MY" || [$hi getOrient] ne "R0"} {
    lappend problems "bank $bank is [$lo getOrient] and [$hi getOrient], not MY and R0"
  }
  if {abs($channel - $bank_channel) > 0.1 || abs($lo_ly - $hi_ly) > 0.1} {
    lappend problems [format "bank %s halves are %.2f um apart" $bank $channel]
  }
}
foreach inst $staging {
  lassign [inst_box $inst] lx ly ux
  if {[$inst getOrient] ne "R0" || $ux < $core_ux - $staging_gap - 0.1} {
    lappend problems "[$inst getName] is not in the east column facing west"
  }
}
if {[dict size $banks] != 8 || [llength $staging] != 2} {
  lappend problems "[dict size $banks] banks and [llength $staging] staging macros"
}
verdict orientation [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [lindex $problems 0] : "8 banks MY and R0 across $bank_channel um, staging R0 in the east column"}]

# pin sides, and nothing low on the east and west edges
set problems {}
# the strip revision keeps east and west pins where they are, so its own zone counts too
set removed_strip [expr {$strip_fraction * $free_area / $core_width}]
set side_low [expr {max($pin_keepout_fraction * $die_top, $removed_strip + 0.15 * ($die_top - $removed_strip))}]
set lowest $die_top
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set edge ""
  foreach {side prefixes} [list west $west_prefixes south $south_prefixes east $east_prefixes north $north_prefixes] {
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} { set edge $side }
    }
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list west $x east [expr {$die_right - $x}] south $y north [expr {$die_top - $y}]]
    set found [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$found ne $edge} {
      lappend problems "$name is on the $found edge, not $edge"
    }
    if {$found in {west east}} {
      set lowest [expr {min($lowest, $y)}]
      if {$y < $side_low} {
        lappend problems [format "%s is %.2f um up the %s edge, below %.2f um" $name $y $found $side_low]
      }
    }
  }
}
verdict pins [expr {![llength $problems]}] \
  [expr {[llength $problems] ? "[llength $problems] misplaced, [lindex $problems 0]" : [format "on their edges, lowest east or west pin at %.1f%% of %.2f um" [expr {100 * $lowest / $die_top}] $die_top]}]

# scan chains
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ([[$input getMTerm] getName] in {A CLK})} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# a synchronizer first stage, by name or by a D pin fed straight from a flop of another clock
proc first_stage {flop pattern} {
  if {[string match $pattern [$flop getName]]} { return 1 }
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    set source [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
      return [expr {[clock_port [$source findITerm CLK]] ne [clock_port [$flop findITerm CLK]]}]
    }
  }
  return 0
}

# scan inputs and ports reached from a net, through buffers and inverters
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend flops $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  list $flops $ports
}

set problems {}
set stitched 0
set lengths {}
for {set chain 0} {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set last ""
  while {$length <= 2 * $scan_max_chain} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] != 1} break
    set last [lindex $flops 0]
    incr length
    dict set clocks [clock_port [$last findITerm CLK]] 1
    set net [[$last findITerm QN] getNet]
  }
  if {$length == 0 || [llength $flops] > 0 || "scan_out\[$chain\]" ni $ports} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[first_stage $last $scan_sync_pattern]} {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr stitched $length
  if {[dict size $clocks] > 1} {
    lappend problems "chain $chain mixes [join [dict keys $clocks] {, }]"
  }
  if {$length > $scan_max_chain} {
    lappend problems "chain $chain holds $length flops"
  }
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$stitched != $scan_flops} {
  lappend problems "$stitched of $scan_flops scan flops are in a chain"
}
verdict scan [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [lindex $problems 0] : "$chain chains, [tcl::mathfunc::max {*}$lengths] flops at most, $stitched in all"}]

# routing layers
set tech [[ord::get_db] getTech]
set lowest_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set problems {}
if {$min_routing_layer ne "M2" || $max_routing_layer ne "M7"} {
  lappend problems "the flow routes on $min_routing_layer to $max_routing_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne $max_routing_layer} {
          lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      } elseif {$level < $lowest_level || $level > $highest_level} {
        lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $highest_level} {
        lappend problems "[$net getName] has a strap on [$layer getName]"
      }
    }
  }
}
verdict layers [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [lindex $problems 0] : "signals on $min_routing_layer to $max_routing_layer, supply pins on $max_routing_layer"}]

if {$failures} {
  puts "check_floorplan: $failures checks failed on $database"
  exit 1
}
puts "check_floorplan: all checks pass on $database"
