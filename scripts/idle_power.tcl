source flow/config.tcl
set idle_limit 0.15

foreach name {POWER_DB POWER_IDLE_VCD POWER_LOAD_VCD POWER_SCOPE} {
  if {![info exists ::env($name)] || ($name ne "POWER_SCOPE" && ![file exists $::env($name)])} {
    puts "idle_power: FAIL, $name is not set or names no file"
    exit 1
  }
}
read_db $::env(POWER_DB)
set_thread_count 4

# typical corner, as the power sign-off uses
suppress_message STA 1212
foreach lib [concat $cell_libs(TT) $macro_libs] {
  read_liberty $lib
}
# propagated clocks once a tree is built; before that the unbuffered clock net gives
# nanosecond slews, whose internal power is far from any real figure
set clock_tree_built 0
foreach iterm [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] {
  if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set clock_tree_built 1
  }
}
set clocks [expr {$clock_tree_built ? "propagated clocks" : "ideal clocks, no tree built"}]
read_sdc flow/rpc_func.sdc

if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
  set parasitics "SPEF $::env(POWER_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# design_power lists internal, switching, leakage and total for the design, then
# for the sequential, combinational, clock, macro and pad groups
proc standard_cell_power {} {
  set figures [sta::design_power [sta::cmd_scene]]
  if {[llength $figures] != 24} {
    puts "idle_power: FAIL, design_power gave [llength $figures] figures, not 24"
    exit 1
  }
  expr {[lindex $figures 3] - [lindex $figures 19] - [lindex $figures 23]}
}

set results {}
foreach {window variable} {idle POWER_IDLE_VCD load POWER_LOAD_VCD} {
  read_vcd -scope $::env(POWER_SCOPE) $::env($variable)
  sta::redirect_file_begin [file rootname $::env($variable)].annotation.txt
  report_activity_annotation
  sta::redirect_file_end
  set annotation [read [set channel [open [file rootname $::env($variable)].annotation.txt]]]
  close $channel
  if {![regexp {vcd\s+([0-9]+)} $annotation -> annotated] || $annotated == 0} {
    puts "idle_power: FAIL, no activity from $::env($variable) matched the design"
    exit 1
  }
  regexp {unannotated\s+([0-9]+)} $annotation -> unannotated
  set power [standard_cell_power]
  dict set results $window $power
  puts [format "%-6s %8.3f mW standard cells, %d pins from the waveform, %d unannotated, %s" \
    $window [expr {1e3 * $power}] $annotated $unannotated [file tail $::env($variable)]]
}

set idle [dict get $results idle]
set load [dict get $results load]
if {$load <= 0} {
  puts "idle_power: FAIL, full-load power is not positive"
  exit 1
}
set ratio [expr {$idle / $load}]
set passed [expr {$ratio <= $idle_limit}]
puts [format "ratio  %s  %.2f%% of full load (%.3f of %.3f mW), limit %.0f%%, typical corner, %s, %s" \
  [expr {$passed ? "pass" : "FAIL"}] [expr {100 * $ratio}] [expr {1e3 * $idle}] [expr {1e3 * $load}] \
  [expr {100 * $idle_limit}] $clocks $parasitics]
if {!$passed} {
  puts "idle_power: idle power over the limit on $::env(POWER_DB)"
  exit 1
}
puts "idle_power: pass on $::env(POWER_DB)"
