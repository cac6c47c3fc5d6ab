# scan flops by clock domain
proc scan_domains {block} {
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
      error "scan: [$inst getName] is clocked by [llength $clocks] clocks"
    }
    dict lappend domains [get_property $clocks name] $inst
  }
  return $domains
}

# synchronizer first stages, by name or by a D pin fed straight from another domain
proc scan_first_stages {domains} {
  global scan_sync_pattern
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
  return $first_stages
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

# the last flop that may end a chain is moved to its end
proc chain_with_good_end {chain flops first_stages} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {[good_end [lindex $flops $index] $first_stages]} break
  }
  if {$index < 0} {
    error "scan: chain $chain has no flop that may end it"
  }
  concat [lreplace $flops $index $index] [list [lindex $flops $index]]
}
