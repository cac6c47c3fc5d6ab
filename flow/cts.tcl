source flow/corners.tcl

set unit_gate_cell ICGx1_ASAP7_75t_R
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

read_db $build_dir/place.odb
read_sdc flow/rpc_func.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
# one site either side of every cell leaves the router room for pin access on M1 and M2
set_placement_padding -global -left 1 -right 1

# unit-group clock gates, cloned near their registers
# one gate drives 500 to 1,300 registers across its unit, so its subtree is about 350 ps deep and its enable would have
# that much less than the cycle; clones that each drive one group of nearby registers keep the subtree shallow
set clone_sinks 160
set unit_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $unit_gate_cell} {
    lappend unit_gates $inst
  }
}

proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

foreach gate $unit_gates {
  set gate_name [$gate getName]
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [expr {max(1, int(ceil(double([llength $sinks]) / $clone_sinks)))}]

  # k-means on the register positions, seeded along the x axis
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $sinks]
  set seeds {}
  for {set k 0} {$k < $groups} {incr k} {
    set chunk [lrange $sorted [expr {$k * [llength $sorted] / $groups}] [expr {($k + 1) * [llength $sorted] / $groups - 1}]]
    lappend seeds [centre $chunk]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $groups {}]
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $groups} {incr k} {
        lassign [lindex $seeds $k] seed_x seed_y
        set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $iterm]]
    }
    set seeds {}
    for {set k 0} {$k < $groups} {incr k} {
      if {[llength [lindex $members $k]] == 0} {
        error "cts: empty register group for $gate_name"
      }
      lappend seeds [centre [lindex $members $k]]
    }
  }

  # the first group keeps the original gate, each other group gets a clone on the same clock, enable and test enable
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set k 0} {$k < $groups} {incr k} {
    lassign [lindex $seeds $k] seed_x seed_y
    if {$k == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] ${gate_name}_clone$k]
      foreach pin {CLK ENA SE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gclk getName]_clone$k]
      [$cell findITerm GCLK] connect $net
      foreach iterm [lindex $members $k] {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $cell setLocation [expr {int($seed_x)}] [expr {int($seed_y) / $row_height * $row_height}]
    $cell setPlacementStatus PLACED
  }
  global_connect
  puts [format "cts: %s in %d copies of about %d registers" $gate_name $groups [expr {[llength $sinks] / $groups}]]
}
detailed_placement

# the tree builder would put the macros on a tree of their own, so their clock pins wait until the register tree is built
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set gate ""
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} { set gate [$term getInst] }
  }
  # the staging macros take clk_core straight from the port
  if {$gate ne "" && ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock of [$inst getName] comes from [$gate getName], neither a clock gate nor the port"
  }
  dict set macro_gates [$inst getName] $gate
  $iterm disconnect
}

# leaf nets are routed as signal nets, mostly on M2 and M3, so a long leaf is several times slower than its M5
# estimate; the 44 um leaves along the bank channels of run R6 were 50 to 69 ps late after global route
set leaf_diameter 20
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter $leaf_diameter -repair_clock_nets

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# leaf buffers beside their registers
# the tree builder left some leaf buffers 25 um from their registers across a bank channel, and those clock pins
# missed the 60 ps slew limit at TT in run R5
set leaf_reach [ord::microns_to_dbu 10.0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set registers {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } else {
      incr other
    }
  }
  if {[llength $registers] == 0 || $other} continue
  lassign [centre $registers] x y
  set box [[$driver getInst] getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($driver_x - $x) + abs($driver_y - $y) > $leaf_reach} {
    [$driver getInst] setLocation [expr {int($x)}] [expr {int($y) / $row_height * $row_height}]
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to their registers"

# clock network below a net: buffers and clock gates pass the clock on, registers and macros end it
proc walk_clock {net} {
  global clock_children clock_sinks
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [list macro $inst $pin]
    } elseif {([string match BUF* $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [$output getNet]
          walk_clock [$output getNet]
        }
      }
    } elseif {$pin eq "CLK"} {
      lappend sinks [list register $inst $pin]
    }
  }
  dict set clock_children $net $children
  dict set clock_sinks $net $sinks
}

# each macro clock pin gets a copy of its unit's clock gate beside it, or a buffer where the macro is not gated, clocked
# from the nearest net of the ungated tree; a macro hung on a gated subtree loaded that gate and made its registers
# 230 ps late (run R4)
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
set clock_children {}
set clock_sinks {}
walk_clock [[$block findBTerm clk_core] getNet]
# nets above every clock gate
set ungated {}
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend ungated $net
  foreach child [dict get $clock_children $net] {
    set driver [net_driver $child]
    if {![string match ICG* [[[$driver getInst] getMaster] getName]]} { lappend queue $child }
  }
}
set ungated_drivers {}
foreach net $ungated {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend ungated_drivers $driver
      break
    }
  }
}
if {[llength $ungated_drivers] == 0} {
  error "cts: no buffer of the ungated clk_core tree drives a clock gate"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# a macro clock pin takes 25 fF, as much as 25 registers
set macro_buffer BUFx4_ASAP7_75t_L
set macro_gate ICGx4_ASAP7_75t_R
set index 0
dict for {name gate} $macro_gates {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set feed ""
  set feed_distance 0
  foreach driver $ungated_drivers {
    set box [$driver getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$feed eq "" || $distance < $feed_distance} {
      set feed $driver
      set feed_distance $distance
    }
  }
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  if {$gate eq ""} {
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] clkbuf_macro_$index]
    [$copy findITerm A] connect [$feed getNet]
    [$copy findITerm Y] connect $net
    set source clk_core
  } else {
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $macro_gate] [$gate getName]_macro$index]
    [$copy findITerm CLK] connect [$feed getNet]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set source "a copy of [$gate getName]"
  }
  [$inst findITerm clk] connect $net
  $copy setLocation $pin_x [expr {$pin_y / $row_height * $row_height}]
  $copy setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s" $name $source [[$feed getNet] getName]]
  incr index
}
global_connect

# scan enable tree
# scan_en is constant in the functional constraints, so repair_design would leave its 9,000 loads on the port;
# it runs after the gate clones and macro copies, whose SE pins joined the tree late in run R5
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports scan_en]

detailed_placement

# subtree balancing
# the tree builder balances each gated subtree on its own, and their mean insertion delays spread over 237 ps at SS
# (run R4); every clock net gets the delay that all sinks below it still lack, in a chain of small buffers ahead of
# the buffer that drives it, so the delay sits as high in the tree as it can and mostly behind the clock gates
set delay_cell BUFx2_ASAP7_75t_L
set head_cell BUFx8_ASAP7_75t_L
set delay_step 35.0
set delay_tolerance 8.0
# macros are clocked ahead of their registers, since their inputs need 50 ps of hold at every corner
set macro_clock_lead 60.0
set delay_count 0

proc sink_arrival {sink} {
  lassign $sink kind inst pin
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# smallest shortfall of any sink group below a net, with the registers of one net counted by their mean
proc shortfall {net target} {
  global clock_children clock_sinks shortfalls macro_clock_lead port_nets port_clock_lead
  set least Inf
  set sum 0.0
  set count 0
  foreach sink [dict get $clock_sinks $net] {
    set arrival [sink_arrival $sink]
    if {[lindex $sink 0] eq "macro"} {
      set least [expr {min($least, $target - $macro_clock_lead - $arrival)}]
    } else {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count > 0} {
    set lead [expr {[dict exists $port_nets $net] ? $port_clock_lead : 0.0}]
    set least [expr {min($least, $target - $lead - $sum / $count)}]
  }
  foreach child [dict get $clock_children $net] {
    set least [expr {min($least, [shortfall $child $target])}]
  }
  dict set shortfalls $net $least
  return $least
}

proc delay_net {net count} {
  global delay_cell head_cell delay_count
  set driver [net_driver $net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  # a clock gate or a port drives the net, so a buffer takes over its loads first
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set driver [lindex [lmap iterm [[[lindex $loads 0] getInst] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    } else {
      set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      set box [[lindex $loads 0] getBBox]
      insert_buffer -buffer_cell $head_cell -net [$net getName] -load_pins $pins \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name clk_delay_$delay_count -net_name clk_delay_net_$delay_count
      incr delay_count
      incr count -1
      # the tool may suffix the name, so the new buffer is found as the net's only load
      set head ""
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { set head [$iterm getInst] }
      }
      set driver [lindex [lmap iterm [$head getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    }
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $delay_cell -net [[[$inst findITerm A] getNet] getName] \
      -load_pins [get_pins [$inst getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_delay_$delay_count -net_name clk_delay_net_$delay_count
    incr delay_count
  }
}

# a first round with half of each shortfall measures the delay of one buffer, and later rounds fill most of the rest
proc place_delays {net above share} {
  global clock_children shortfalls delay_step delay_tolerance
  set own [dict get $shortfalls $net]
  if {$own == Inf} return
  set missing [expr {$own - $above}]
  set count [expr {max(0, int($missing * $share / $delay_step))}]
  if {$count == 0 && $missing > max($delay_tolerance, 0.75 * $delay_step)} { set count 1 }
  if {$count > 0} {
    delay_net $net $count
  }
  foreach child [dict get $clock_children $net] {
    place_delays $child [expr {$above + $count * $delay_step}] $share
  }
}

proc measure_delay_step {} {
  global delay_step
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_delay_* [$inst getName]] || [[$inst getMaster] getName] ne $::delay_cell} continue
    set input [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    set sum [expr {$sum + $output - $input}]
    incr count
  }
  if {$count} {
    set delay_step [expr {$sum / $count}]
  }
}

proc register_mean {clock_port} {
  global clock_children clock_sinks
  set sum 0.0
  set count 0
  dict for {net sinks} $clock_sinks {
    foreach sink $sinks {
      if {[lindex $sink 0] ne "register"} continue
      set sum [expr {$sum + [sink_arrival $sink]}]
      incr count
    }
  }
  expr {$sum / $count}
}

proc balance_clock {port target rounds} {
  global clock_children clock_sinks shortfalls
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  for {set round 0} {$round < $rounds} {incr round} {
    set clock_children {}
    set clock_sinks {}
    set shortfalls {}
    walk_clock $root
    if {$target eq "latest"} {
      set target -Inf
      dict for {net sinks} $clock_sinks {
        set arrivals [lmap sink $sinks {expr {[lindex $sink 0] eq "register" ? [sink_arrival $sink] : [continue]}}]
        if {[llength $arrivals]} {
          set target [expr {max($target, [tcl::mathop::+ {*}$arrivals] / [llength $arrivals])}]
        }
      }
    }
    set ::port_nets {}
    dict for {net sinks} $clock_sinks {
      foreach sink $sinks {
        if {[dict exists $::port_registers [[lindex $sink 1] getName]]} { dict set ::port_nets $net 1 }
      }
    }
    set before $::delay_count
    shortfall $root $target
    place_delays $root 0.0 [expr {$round == 0 ? 0.5 : 0.8}]
    estimate_parasitics -placement
    measure_delay_step
    puts [format "cts: %s round %d, target %.1f ps, %d delay buffers added, register mean %.1f ps, %.1f ps a buffer" \
      $port $round $target [expr {$::delay_count - $before}] [register_mean $port] $::delay_step]
    if {$::delay_count == $before} break
  }
  return $target
}

# registers that capture input ports
# their leaf nets are balanced ahead of the mean, so that input paths with a minimum input delay of zero meet hold
# without buffers on the port; sign-off's port window allows 53 ps either side of the mean
set port_clock_lead 25.0
set data_inputs [lmap port [all_inputs -no_clocks] {
  expr {[string match {scan_*} [get_name $port]] || [string match {rst_*} [get_name $port]] ? [continue] : $port}
}]
set port_registers {}
foreach inst [get_fanout -from $data_inputs -flat -endpoints_only -only_cells] {
  dict set port_registers [[sta::sta_to_db_inst $inst] getName] 1
}
puts "cts: [dict size $port_registers] registers capture input ports"

estimate_parasitics -placement
set core_target [balance_clock clk_core latest 6]
# the AXI registers exchange data with clk_core every cycle, so clk_cfg is delayed to the same insertion delay
balance_clock clk_cfg $core_target 6
puts "cts: $delay_count delay buffers in all"
detailed_placement

source flow/scan_restitch.tcl

write_db $build_dir/cts_tree.odb
