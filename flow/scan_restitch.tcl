source flow/scan_chains.tcl

set domains [scan_domains $block]
set first_stages [scan_first_stages $domains]

proc range_list {first count} {
  set values {}
  for {set index 0} {$index < $count} {incr index} { lappend values [expr {$first + $index}] }
  return $values
}

set scan_clocks [dict create clk_core [range_list 0 $scan_core_chains] clk_cfg $scan_cfg_chain clk_aon $scan_aon_chain]

proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# centre of the scan flops below a clock net
proc subtree_centre {net} {
  global clock_children clock_sinks subtree_centres
  if {[dict exists $subtree_centres $net]} { return [dict get $subtree_centres $net] }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink [dict get $clock_sinks $net] {
    lassign $sink kind inst pin
    if {$kind ne "register" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set sum_x [expr {$sum_x + [flop_x $inst]}]
    set sum_y [expr {$sum_y + [flop_y $inst]}]
    incr count
  }
  foreach child [dict get $clock_children $net] {
    lassign [subtree_centre $child] x y child_count
    set sum_x [expr {$sum_x + $x * $child_count}]
    set sum_y [expr {$sum_y + $y * $child_count}]
    incr count $child_count
  }
  set centre [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count] : [list 0 0 0]}]
  dict set subtree_centres $net $centre
  return $centre
}

proc nearest_first {items position locate} {
  set ordered {}
  lassign $position x y
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      lassign [{*}$locate $item] item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend ordered $item
    lassign [{*}$locate $item] x y
    set items [lreplace $items $best $best]
  }
  return $ordered
}

proc flop_position {inst} { list [flop_x $inst] [flop_y $inst] }

# scan flops in the order of the clock tree's leaves: the flops of one leaf net in a row, and leaves that share a
# parent next to each other, so that consecutive flops share most of their clock path
proc leaf_order {net position} {
  global clock_children clock_sinks
  upvar $position here
  set flops {}
  foreach sink [dict get $clock_sinks $net] {
    lassign $sink kind inst pin
    if {$kind eq "register" && [string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set order [nearest_first $flops $here flop_position]
  if {[llength $order]} { set here [flop_position [lindex $order end]] }
  set children [lmap child [dict get $clock_children $net] {
    expr {[lindex [subtree_centre $child] 2] ? $child : [continue]}
  }]
  while {[llength $children]} {
    set child [lindex [nearest_first $children $here subtree_centre] 0]
    set children [lsearch -all -inline -not -exact $children $child]
    set order [concat $order [leaf_order $child here]]
  }
  return $order
}

# new chains
set chains {}
dict for {clock chain_list} $scan_clocks {
  set clock_children {}
  set clock_sinks {}
  set subtree_centres {}
  set root [[$block findBTerm $clock] getNet]
  walk_clock $root
  set start [list [[$block findBTerm "scan_in\[[lindex $chain_list 0]\]"] getBBox]]
  set start [list [[lindex $start 0] xCenter] [[lindex $start 0] yCenter]]
  set order [leaf_order $root start]
  if {[llength $order] != [llength [dict get $domains $clock]]} {
    error "scan: the $clock tree reaches [llength $order] scan flops of [llength [dict get $domains $clock]]"
  }
  set per_chain [expr {int(ceil(double([llength $order]) / [llength $chain_list]))}]
  if {$per_chain > $scan_max_chain} {
    error "scan: $per_chain flops a chain on $clock, more than $scan_max_chain"
  }
  set index 0
  foreach chain $chain_list {
    dict set chains $chain [lrange $order [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    incr index
  }
}

# stitch
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect }
}
# each scan port gets a buffer of its own beside the pin, as every other switching port does
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
set core_box [$block getCoreArea]
proc port_buffer {bterm name} {
  global block buffer_master core_box
  set buffer [$block findInst $name]
  if {$buffer ne "NULL"} { return $buffer }
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core_box xMin]), [$core_box xMax] - 1000)}]
  set y [expr {min(max([$box yCenter], [$core_box yMin]), [$core_box yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

dict for {chain flops} $chains {
  set flops [chain_with_good_end $chain $flops $first_stages]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer $scan_in scan_in_buffer_$chain]
  if {[[$buffer findITerm A] getNet] eq "NULL"} {
    [$buffer findITerm A] connect [$scan_in getNet]
    [$buffer findITerm Y] connect [odb::dbNet_create $block scan_in_net_$chain]
  }
  set net [[$buffer findITerm Y] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  # buffers that repair put between the old chain ends and the ports lose their load and go below
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set buffer [port_buffer $scan_out scan_out_buffer_$chain]
  if {[[$buffer findITerm Y] getNet] eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    $scan_out disconnect
    $scan_out connect $port_net
    [$buffer findITerm Y] connect $port_net
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  puts [format "scan: chain %2d restitched in clock-leaf order, %4d flops, ends on %s" $chain [llength $flops] [[lindex $flops end] getName]]
}

# buffers left without a load, from repair of the old scan connections
set removed 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    if {[string match clk* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] eq "CLOCK"} continue
    if {[llength [loads_of $output]] == 0 && [llength [$output getBTerms]] == 0} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} break
  foreach inst $dead {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "scan: $removed buffers without a load removed"
