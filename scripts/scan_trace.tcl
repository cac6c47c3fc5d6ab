source flow/config.tcl
set_thread_count 4
set database $::env(SCAN_DB)
set out_dir $::env(SCAN_BUILD)
set model_dir $platform_dir/verilog/stdcell
set macro_model_dir tb/macros

suppress_message STA 1212
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "trace: FAIL $text"
}

proc finish {} {
  set count [llength $::problems]
  if {$count} {
    puts "trace: FAIL, $count problem[expr {$count > 1 ? "s" : ""}]"
    exit 1
  }
  puts "trace: pass"
  exit 0
}

# cell kinds
proc signal_terms {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {$direction eq "" || [$mterm getIoType] eq $direction} { lappend names [$mterm getName] }
  }
  return $names
}

proc kind {master} {
  set name [$master getName]
  if {[info exists ::kinds($name)]} { return $::kinds($name) }
  set pins [signal_terms $master ""]
  if {[$master isBlock]} {
    set kind macro
  } elseif {![llength $pins]} {
    set kind physical
  } elseif {[$master isSequential]} {
    if {"GCLK" in $pins} {
      set kind gate
    } elseif {"SI" in $pins && "SE" in $pins} {
      set kind scan
    } else {
      set kind flop
    }
  } else {
    set cell [get_lib_cells -quiet */$name]
    if {![llength $cell]} {
      set kind unknown
    } elseif {[get_property [lindex $cell 0] is_buffer]} {
      set kind buffer
    } elseif {[get_property [lindex $cell 0] is_inverter]} {
      set kind inverter
    } else {
      set kind logic
    }
  }
  set ::kinds($name) $kind
  return $kind
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# scan inputs and output ports reached from a net through buffers and inverters
proc scan_sinks {start} {
  set sinks {}
  set queue [list $start 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} { lappend sinks [list port [$bterm getName] $parity] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [kind [$inst getMaster]]
      if {$kind eq "scan" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $inst $parity]
      } elseif {$kind in {buffer inverter}} {
        set output [output_term $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$parity ^ ($kind eq "inverter")}]
        }
      }
    }
  }
  return $sinks
}

# the port behind a pin, through buffers, inverters and, for clocks, clock gates
proc source_of {iterm {through_gates 0}} {
  set net [$iterm getNet]
  set parity 0
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} { return [list "" $parity "an unconnected pin"] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $parity ""] }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} { return [list "" $parity "net [$net getName] without a driver"] }
    set inst [$driver getInst]
    set kind [kind [$inst getMaster]]
    if {$kind in {buffer inverter}} {
      set parity [expr {$parity ^ ($kind eq "inverter")}]
      set net [[input_term $inst] getNet]
    } elseif {$through_gates && $kind eq "gate"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "" $parity "[$inst getName] ([[$inst getMaster] getName])"]
    }
  }
  return [list "" $parity "a path deeper than $depth cells"]
}

proc clock_of {inst} {
  lassign [source_of [$inst findITerm CLK] 1] port parity reason
  if {$port eq ""} { return "none, from $reason" }
  return [expr {$parity ? "$port inverted" : $port}]
}

# instances by kind
set flops {}
set scan_flops {}
set gates {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  switch [kind $master] {
    scan { lappend scan_flops $inst; lappend flops $inst }
    flop { lappend flops $inst }
    gate { lappend gates $inst }
  }
}

# scan enable, from the first scan flop
if {![llength $scan_flops]} {
  problem "no scan flop in [$block getName]"
  finish
}
lassign [source_of [[lindex $scan_flops 0] findITerm SE]] scan_enable scan_enable_parity
if {$scan_enable eq ""} {
  problem "SE of [[lindex $scan_flops 0] getName] comes from no port"
}
set enable_misses {}
foreach inst [concat $scan_flops $gates] {
  lassign [source_of [$inst findITerm SE]] port parity reason
  if {$port ne $scan_enable || $parity != $scan_enable_parity} {
    lappend enable_misses "[$inst getName] from [expr {$port eq "" ? $reason : $port}]"
  }
}
if {[llength $enable_misses]} {
  problem "[llength $enable_misses] of [llength [concat $scan_flops $gates]] SE pins not on $scan_enable, first [lindex $enable_misses 0]"
} else {
  puts "trace: SE of [llength $scan_flops] scan flops and [llength $gates] clock gates on $scan_enable"
}

# scan ports
set scan_in_ports {}
set scan_out_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { dict set scan_in_ports $bit $bterm }
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} { dict set scan_out_ports $bit $bterm }
}
set chain_count [dict size $scan_in_ports]
if {$chain_count == 0 || [dict size $scan_out_ports] != $chain_count} {
  problem "$chain_count scan_in and [dict size $scan_out_ports] scan_out ports"
}

# walk every chain from its scan_in
set on_chain {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[dict get $scan_in_ports $chain] getNet]
  set parity 0
  set members {}
  set failure ""
  while {$failure eq ""} {
    set sinks [expr {$net eq "NULL" ? {} : [scan_sinks $net]}]
    if {[llength $sinks] != 1} {
      set names {}
      foreach sink $sinks {
        lassign $sink type object
        lappend names [expr {$type eq "port" ? $object : [$object getName]}]
      }
      set failure [expr {[llength $sinks] ? "forks into [join $names {, }]" : "stops"}]
      break
    }
    lassign [lindex $sinks 0] type object sink_parity
    set parity [expr {$parity ^ $sink_parity}]
    if {$type eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { set failure "reaches $object" }
      break
    }
    if {[dict exists $on_chain $object]} {
      set failure "meets [$object getName] again, already on chain [dict get $on_chain $object]"
      break
    }
    dict set on_chain $object $chain
    lappend members $object
    set output [output_term $object]
    set parity [expr {$parity ^ ([[$output getMTerm] getName] eq "QN")}]
    set net [$output getNet]
  }
  if {$failure eq ""} {
    dict set chains $chain [dict create members $members parity $parity]
  } else {
    set where [expr {[llength $members] ? "after [[lindex $members end] getName]" : "at scan_in\[$chain\]"}]
    problem "chain $chain $failure $where, [llength $members] flops in"
  }
}

# clocks and ends of the chains
dict for {chain record} $chains {
  set members [dict get $record members]
  set clocks {}
  foreach flop $members { dict incr clocks [clock_of $flop] }
  set clock [lindex [dict keys $clocks] 0]
  if {[dict size $clocks] > 1} {
    problem "chain $chain mixes clocks: [join [lmap {name count} $clocks {string cat "$count on $name"}] {, }]"
    set clock mixed
  }
  dict set chains $chain clock $clock
  if {$clock ne "mixed" && ![string match clk_* $clock]} {
    problem "chain $chain is clocked by $clock"
  }

  # a first stage is named as the flow names it, or takes a flop of another clock into its D cone
  set last [lindex $members end]
  set crossing ""
  set queue [expr {$clock eq "mixed" ? {} : [list [[$last findITerm D] getNet]]}]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 2000} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set kind [kind [$inst getMaster]]
      if {$kind in {scan flop}} {
        set source_clock [clock_of $inst]
        if {$source_clock ne $clock && $crossing eq ""} { set crossing "[$inst getName] on $source_clock" }
      } elseif {$kind in {logic buffer inverter}} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend queue [$input getNet] }
        }
      }
    }
  }
  if {[string match $scan_sync_pattern [$last getName]] || $crossing ne ""} {
    problem "chain $chain ends on the synchronizer first stage [$last getName][expr {$crossing eq "" ? "" : ", fed from $crossing"}]"
  }
  puts [format "trace: chain %2d %4d flops %-9s %s, ends on %s" $chain [llength $members] $clock \
    [expr {[dict get $record parity] ? "inverting" : "in phase"}] [$last getName]]
}

# flops on no chain
set stitched [dict size $on_chain]
set allowed {}
set missed {}
foreach flop $flops {
  if {[dict exists $on_chain $flop]} continue
  set pins [signal_terms [$flop getMaster] INPUT]
  if {[kind [$flop getMaster]] eq "flop" && ("SETN" in $pins || "RESETN" in $pins)} {
    lappend allowed $flop
  } else {
    lappend missed $flop
  }
}
puts "trace: [llength $flops] flops, $stitched on $chain_count chains, [llength $allowed] non-scan, [llength $missed] missed"
# flops with an asynchronous set or reset have no scan version in the library, so they are listed and allowed
foreach flop $allowed {
  puts "trace: non-scan [$flop getName] ([[$flop getMaster] getName]), clocked by [clock_of $flop]"
}
foreach flop [lrange $missed 0 9] {
  problem "[$flop getName] ([[$flop getMaster] getName]) is on no chain"
}
if {[llength $missed] > 10} {
  problem "[expr {[llength $missed] - 10}] more flops are on no chain"
}

# clock gates
set gate_clocks {}
foreach gate $gates {
  dict incr gate_clocks [clock_of $gate]
}
puts "trace: clock gates by clock: [join [lmap {name count} $gate_clocks {string cat "$name $count"}] {, }]"

# chain list
set file [open $out_dir/scan_chains.txt w]
dict for {chain record} $chains {
  set position 0
  foreach flop [dict get $record members] {
    puts $file "$chain [incr position] [$flop getName] [clock_of $flop]"
  }
}
close $file

# expectations for the testbench, -1 for a chain that could not be traced
set longest 0
set file [open $out_dir/scan_expect.svh w]
puts $file "// written by scripts/scan_trace.tcl from $database"
puts $file "localparam int CHAINS = $chain_count;"
dict for {chain record} $chains {
  set longest [expr {max($longest, [llength [dict get $record members]])}]
}
puts $file "localparam int LONGEST = $longest;"
foreach {function field default} {chain_length length -1 chain_inverts parity 0 chain_clock clock {"none"}} {
  set type [dict get {chain_length int chain_inverts bit chain_clock string} $function]
  puts $file "function automatic $type ${function}(int chain);"
  puts $file "  case (chain)"
  dict for {chain record} $chains {
    switch $field {
      length { set value [llength [dict get $record members]] }
      parity { set value [dict get $record parity] }
      clock { set value "\"[dict get $record clock]\"" }
    }
    puts $file "    $chain: return $value;"
  }
  puts $file "    default: return $default;"
  puts $file "  endcase"
  puts $file "endfunction"
}
close $file

# reset ports, held at the level that releases the asynchronous pins
set reset_levels {}
foreach flop $flops {
  foreach pin {RESETN SETN} {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL"} continue
    lassign [source_of $iterm] port parity
    if {$port ne ""} { dict set reset_levels $port [expr {1 ^ $parity}] }
  }
}
puts "trace: reset ports held inactive: [join [dict keys $reset_levels] {, }]"

# design under test, every input held but the scan and clock ports
set clock_ports {}
foreach flop [concat $flops $gates] {
  lassign [source_of [$flop findITerm CLK] 1] port
  if {$port ne ""} { dict set clock_ports $port 1 }
}
set widths {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict set widths $name [expr {max([expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}], $bit + 1)}]
  dict set directions $name [$bterm getIoType]
}
set connections {}
dict for {name width} $widths {
  set direction [dict get $directions $name]
  if {$name in {scan_in scan_out}} {
    set value $name
  } elseif {$direction eq "OUTPUT"} {
    set value ""
  } elseif {[dict exists $clock_ports $name]} {
    set value shift_clock
  } elseif {$name eq $scan_enable} {
    set value "1'b[expr {1 ^ $scan_enable_parity}]"
  } elseif {[dict exists $reset_levels $name]} {
    set value "1'b[dict get $reset_levels $name]"
  } else {
    set value "'0"
  }
  lappend connections "    .$name\($value\)"
}
set file [open $out_dir/scan_dut.svh w]
puts $file "// written by scripts/scan_trace.tcl from $database"
puts $file "  [$block getName] dut ("
puts $file [join $connections ",\n"]
puts $file "  );"
close $file

# cell models
# the kit's combinational models exist for RVT only, so the other flavours get wrappers around them
set platform_modules {}
foreach path [glob $model_dir/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_*.v] {
  set handle [open $path]
  foreach {- name} [regexp -all -inline {\nmodule\s+(\w+)} [read $handle]] { dict set platform_modules $name 1 }
  close $handle
  lappend model_files $path
}

# the kit's sequential models are zero-delay primitives that race a buffered clock, so the
# flops are written here with nonblocking updates, from the next-state functions of their Liberty
set sequential_bodies {
  {^SDFH} {always @(posedge CLK) state <= SE ? !SI : !D;}
  {^SDFL} {always @(negedge CLK) state <= SE ? !SI : !D;}
  {^DFFHQN} {always @(posedge CLK) state <= !D;}
  {^DFFLQN} {always @(negedge CLK) state <= !D;}
  {^DFFHQx} {always @(posedge CLK) state <= D;}
  {^DFFLQx} {always @(negedge CLK) state <= D;}
  {^DFFASRHQN} {always @(posedge CLK or negedge SETN or negedge RESETN)
    if (!SETN) state <= 1'b0;
    else if (!RESETN) state <= 1'b1;
    else state <= !D;}
  {^ICG} {always @(CLK or ENA or SE) if (!CLK) state = ENA | SE;}
  {^DHL} {always @(CLK or D) if (CLK) state = D;}
  {^DLL} {always @(CLK or D) if (!CLK) state = D;}
}
set file [open $out_dir/scan_cells.v w]
puts $file "// written by scripts/scan_trace.tcl from $database"
puts $file "`timescale 1ns/1ps"
dict for {name master} $masters {
  set inputs [signal_terms $master INPUT]
  set outputs [signal_terms $master OUTPUT]
  set kind [kind $master]
  if {$kind eq "macro"} {
    if {![file exists $macro_model_dir/$name.sv]} { problem "no model for the macro $name" }
    lappend model_files $macro_model_dir/$name.sv
    continue
  }
  if {$kind eq "physical"} {
    puts $file "module $name;\nendmodule"
    continue
  }
  set ports [join [concat $outputs $inputs] {, }]
  if {$kind in {scan flop gate}} {
    set body ""
    foreach {pattern text} $sequential_bodies {
      if {[regexp $pattern $name]} { set body $text; break }
    }
    if {$body eq ""} {
      problem "no sequential model for $name"
      continue
    }
    set output [lindex $outputs 0]
    set value [expr {$kind eq "gate" ? "CLK & state" : "state"}]
    puts $file "module $name ($ports);\n  output $output;\n  input [join $inputs {, }];\n  reg state;\n  $body\n  assign $output = $value;\nendmodule"
    continue
  }
  if {[dict exists $platform_modules $name]} continue
  regsub {_ASAP7_75t_\w+$} $name _ASAP7_75t_R base
  if {![dict exists $platform_modules $base]} {
    problem "no model for $name"
    continue
  }
  set pins [lmap pin [concat $outputs $inputs] {string cat ".$pin\($pin\)"}]
  puts $file "module $name ($ports);"
  if {[llength $outputs]} { puts $file "  output [join $outputs {, }];" }
  if {[llength $inputs]} { puts $file "  input [join $inputs {, }];" }
  puts $file "  $base rvt ([join $pins {, }]);\nendmodule"
}
close $file

set file [open $out_dir/scan_models.f w]
puts $file [join [lsort -unique $model_files] \n]
close $file

finish
