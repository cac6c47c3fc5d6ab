# arrival of clk_core at every register at SS, on global-route wires and on placement estimates of the clock wires
source flow/corners.tcl
read_db $::env(LEAF_DB)
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# register clock pins of clk_core
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend sinks "[$inst getName]/CLK"
}
proc arrival {name} {
  set pin [sta::find_pin $name]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set iterator [$vertex path_iterator rise max]
  set found ""
  while {[$iterator has_next]} {
    set path [$iterator next]
    set tag [$path tag]
    if {[lindex $tag 1] eq "ss" && [lindex $tag 3] eq "clk_core"} { set found [expr {[$path arrival] * 1e12}] }
  }
  $iterator finish
  return $found
}

proc measure {} {
  global sinks
  report_worst_slack -max > /dev/null
  set result {}
  foreach sink $sinks {
    set value [arrival $sink]
    if {$value ne ""} { dict set result $sink $value }
  }
  return $result
}

proc stats {label values reference} {
  set diffs {}
  set arrivals {}
  dict for {sink value} $values {
    if {![dict exists $reference $sink]} continue
    lappend arrivals $value
    lappend diffs [expr {[dict get $reference $sink] - $value}]
  }
  set n [llength $diffs]
  set offset [expr {[tcl::mathop::+ {*}$diffs] / $n}]
  set square 0.0
  set worst 0.0
  foreach diff $diffs {
    set square [expr {$square + ($diff - $offset) ** 2}]
    set worst [expr {max($worst, abs($diff - $offset))}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "%-26s sinks %5d mean %6.1f spread %6.1f   drift: mean %6.1f sd %5.1f worst from mean %5.1f" \
    $label $n [expr {[tcl::mathop::+ {*}$arrivals] / $n}] $spread $offset [expr {sqrt($square / $n)}] $worst]
}

# global route as in the flow, then the estimates on the same placement
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set routed [measure]
stats "global route" $routed $routed
foreach {label args} {
  "estimate M5" {-layer M5}
  "estimate M3" {-layer M3}
  "estimate M2" {-layer M2}
  "estimate platform clock" {-resistance 5.13971E-02 -capacitance 1.44549E-01}
  "estimate platform signal" {-resistance 3.23151E-02 -capacitance 1.73323E-01}
} {
  set_wire_rc -clock {*}$args
  estimate_parasitics -placement
  stats $label [measure] $routed
}
