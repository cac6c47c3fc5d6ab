source flow/scan_chains.tcl
set block [ord::get_db_block]

set domains [scan_domains $block]
set first_stages [scan_first_stages $domains]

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
  set flops [chain_with_good_end $chain $flops $first_stages]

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
