# scan flops by clock domain
set block [ord::get_db_block]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend domains [get_property $clocks name] $inst
}

# synchronizer first stages, by name or by a D pin fed straight from another domain
set domain_of {}
dict for {clock flops} $domains {
  foreach flop $flops { dict set domain_of $flop $clock }
}
set first_stages {}
dict for {flop clock} $domain_of {
  set source ""
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
  }
  if {[string match $scan_sync_pattern [$flop getName]]
      || ([dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock)} {
    dict set first_stages $flop 1
  }
}

proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }

# a chain must not end on a synchronizer's first stage, on a flop that already drives a port, or on a flop
# whose data cone starts at a register of another clock (the held bank mask is loaded that way from clk_core)
proc good_end {inst first_stages} {
  if {[dict exists $first_stages $inst]} { return 0 }
  if {[llength [[[$inst findITerm QN] getNet] getBTerms]] > 0} { return 0 }
  set own [get_property [get_property [get_pins [$inst getName]/CLK] clocks] name]
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -flat -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $start]/CLK]
    if {$clock_pin eq ""} continue
    foreach clock [get_property $clock_pin clocks] {
      if {[get_property $clock name] ne $own} { return 0 }
    }
  }
  return 1
}

# order the flops of one region: down the western half, up the eastern half
proc snake {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -decreasing -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} [lrange $by_x $half end]]
  return [concat $down $up]
}

# clk_core flops go into vertical slabs of equal count, west to east
set chains {}
set core_flops [dict get $domains clk_core]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $scan_core_chains))}]
if {$per_chain > $scan_max_chain} {
  error "scan: $per_chain flops a chain on clk_core, more than $scan_max_chain"
}
set by_x [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $core_flops]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set first [expr {$chain * $per_chain}]
  dict set chains $chain [snake [lrange $by_x $first [expr {$first + $per_chain - 1}]]]
}
dict set chains $scan_cfg_chain [snake [dict get $domains clk_cfg]]
dict set chains $scan_aon_chain [snake [dict get $domains clk_aon]]
puts "scan: [dict size $first_stages] synchronizer first stages kept off the chain ends"

# stitch, with the last suitable flop moved to the end
dict for {chain flops} $chains {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {[good_end [lindex $flops $index] $first_stages]} break
  }
  if {$index < 0} {
    error "scan: chain $chain has no flop that may end it"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out connect $net
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts [format "scan: chain %2d, %4d flops, ends on %s" $chain [llength $flops] [[lindex $flops end] getName]]
}
