yosys -import
source flow/config.tcl

set netlist $build_dir/synth.v
set report $build_dir/synth_report.txt

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs(SS) {*}$macro_libs

read_slang -D SYNTHESIS --top $design_name --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design_name

foreach name $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 $name*
}

synth -top $design_name -flatten -noabc -run :fine
synth -top $design_name -noabc -run fine:
opt_clean -purge

# flops keep the names of the registers they hold
splitnets
yosys rename -wire {t:$_*FF*}

# clock gates on wide enables, ahead of the flop mapping
# the lock table's entry enables come from the allocation compare, which left them 220 ps late at a gate
# that the clock tree must place ahead of its registers, so the lock table keeps its enables in the data path
set gated_modules {}
foreach name $synth_keep_modules {
  if {$name ni $clock_gate_skip_modules} {
    lappend gated_modules $name*
  }
}
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops $design_name {*}$gated_modules

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

set seq_lib [lsearch -inline -glob $cell_libs(SS) *SEQ_[lindex $vt_flavors 0]_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set lib_args {}
foreach lib $cell_libs(SS) {
  lappend lib_args -liberty $lib
}
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

setundef -zero
abc -D $clock_period_ps -constr $constraints {*}$lib_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi_cell -locell {*}$tie_lo_cell
insbuf -buf {*}$buffer_cell
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist

# figures on a flat copy of the written netlist
design -reset
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs(SS) {*}$macro_libs
read_verilog $netlist
hierarchy -top $design_name
flatten
set stat [tee -q -s result.string stat -json {*}$lib_args t:*_ASAP7_75t_*]
set stat [string range $stat [string first {"modules"} $stat] end]
regexp {"area":\s+([0-9.]+)} $stat -> cell_area

set counts [dict create L 0 R 0 SL 0]
set buffers 0
set gates 0
foreach {-> cell flavor count} [regexp -all -inline {"(\w+)_ASAP7_75t_(L|R|SL)":\s+(\d+)} $stat] {
  dict incr counts $flavor $count
  if {[string match BUF* $cell]} { incr buffers $count }
  if {[string match ICG* $cell]} { incr gates $count }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set macros [llength [tee -q -s result.string select -list t:fakeram7_*]]

set file [open $report w]
puts $file [format "cells              %d" $cells]
puts $file [format "cells_no_buffers   %d" [expr {$cells - $buffers}]]
puts $file [format "cell_area_um2      %.1f" $cell_area]
puts $file [format "clock_gates        %d" $gates]
puts $file [format "macros             %d" $macros]
dict for {flavor count} $counts {
  puts $file [format "%-18s %.1f" vt_${flavor}_pct [expr {100.0 * $count / $cells}]]
}
close $file
