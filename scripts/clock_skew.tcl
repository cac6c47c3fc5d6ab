source flow/config.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
if {![file exists $database]} {
  puts "clock_skew: FAIL, no database $database"
  exit 1
}
read_db $database
set_thread_count 4

# slow and fast corners
# the macros have a typical view only, which both corners read
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
define_corners slow fast
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $cell_libs(FF) $macro_libs] {
  read_liberty -corner fast $lib
}

set clock_tree_built 1
read_sdc flow/rpc_func.sdc
set_propagated_clock [all_clocks]

# insertion delays are reported without the on-chip variation derates
unset_timing_derate

if {[info exists ::env(CHECK_SPEF)]} {
  read_spef -corner slow $::env(CHECK_SPEF)
  read_spef -corner fast $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set failures 0
proc miss {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

# walk clk_core through buffers and clock gates to its sinks
set block [ord::get_db_block]
set root [$block findBTerm clk_core]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  puts "clock_skew: FAIL, no clk_core port in $database"
  exit 1
}
set groups [dict create root {kind root parent "" sinks {} buffers 0}]
set others {}
set queue [list [list [$root getNet] root]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net group
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] || ([regexp {^(DFF|SDF|DHL|DLL)} $master] && $pin eq "CLK")} {
      dict with groups $group { lappend sinks "[$inst getName]/$pin" }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set kind [expr {[string match *_R $master] ? "unit" : "synthesis"}]
      dict set groups [$inst getName] [dict create kind $kind parent $group sinks {} buffers 0]
      lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      dict with groups $group { incr buffers }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $group]
        }
      }
    } else {
      lappend others "[$inst getName]/$pin ($master)"
    }
  }
}

# a unit group holds the synthesis gates below it as well
proc unit_of {group} {
  global groups
  while {$group ne "root" && [dict get $groups $group kind] ne "unit"} {
    set group [dict get $groups $group parent]
  }
  return $group
}

set buffers 0
set sink_count 0
set unit_gates 0
set synthesis_gates 0
dict for {group data} $groups {
  incr buffers [dict get $data buffers]
  incr sink_count [llength [dict get $data sinks]]
  switch [dict get $data kind] {
    unit { incr unit_gates }
    synthesis { incr synthesis_gates }
  }
}
puts "clk_core     $sink_count sinks, $unit_gates unit-group gates, $synthesis_gates synthesis gates, $buffers buffers and inverters, $parasitics"
puts "limits       none: the specification sets no limit on insertion delay or skew within or between gated subtrees, so figures are reported only"
if {$buffers == 0} {
  miss "no clock tree is built on clk_core: no buffer or inverter lies between the port and the sinks"
}
if {$unit_gates == 0} {
  miss "no unit-group clock gate (ICGx1_ASAP7_75t_R) found on clk_core"
}
if {[llength $others]} {
  miss "[llength $others] clk_core loads are neither sinks, gates nor buffers, such as [lindex $others 0]"
}

# arrival of the rising edge at each sink, in each corner
proc arrival {name corner} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return "" }
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set iterator [$vertex path_iterator rise max]
  set found ""
  while {[$iterator has_next]} {
    set path [$iterator next]
    set tag [$path tag]
    if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq "clk_core"} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $iterator finish
  return $found
}

report_worst_slack -max > /dev/null
set unmeasured 0
foreach corner {slow fast} {
  set means {}
  set subtrees {}
  dict for {group data} $groups {
    set values {}
    foreach sink [dict get $data sinks] {
      set value [arrival $sink $corner]
      if {$value eq ""} {
        incr unmeasured
        continue
      }
      lappend values $value
    }
    if {![llength $values]} {
      if {[llength [dict get $data sinks]] == 0} {
        puts [format "%-5s %-9s %-60s no sinks" $corner [dict get $data kind] $group]
      }
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $mean
    dict lappend subtrees [unit_of $group] {*}$values
    puts [format "%-5s %-9s %-60s %5d sinks  insertion %6.1f %6.1f %6.1f ps (min mean max)  skew %5.1f ps  in %s" \
      $corner [dict get $data kind] [string map {\\ ""} $group] [llength $values] $low $mean $high [expr {$high - $low}] [unit_of $group]]
  }

  # each unit-group subtree with the synthesis gates below it
  set subtree_means {}
  dict for {group values} $subtrees {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set subtree_means $group $mean
    puts [format "%-5s subtree   %-60s %5d sinks  insertion %6.1f %6.1f %6.1f ps (min mean max)  skew %5.1f ps" \
      $corner $group [llength $values] $low $mean $high [expr {$high - $low}]]
  }

  foreach {label table} [list groups $means subtrees $subtree_means] {
    if {![dict size $table]} continue
    set order [lsort -real -stride 2 -index 1 $table]
    lassign [lrange $order 0 1] earliest earliest_mean
    lassign [lrange $order end-1 end] latest latest_mean
    puts [format "%-5s between   %d %s, means from %.1f ps (%s) to %.1f ps (%s), spread %.1f ps" \
      $corner [dict size $table] $label $earliest_mean [string map {\\ ""} $earliest] \
      $latest_mean [string map {\\ ""} $latest] [expr {$latest_mean - $earliest_mean}]]
  }
}
if {$unmeasured} {
  miss "$unmeasured sink arrivals of clk_core could not be found"
}

if {$failures} {
  puts "clock_skew: $failures checks failed on $database"
  exit 1
}
puts "clock_skew: figures reported for $database, no limit applied"
