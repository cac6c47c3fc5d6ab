# clocks, all from the tester at the shift rate
set shift_period 10000.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
create_clock -name clk_aon -period $shift_period [get_ports clk_aon]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram models exist at typical only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# shift mode holds scan_en high, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]
set aon [at_mean_arrival clk_aon]

# scan chains 0 to 15 run on clk_core, 16 on clk_cfg and 17 on clk_aon
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max [expr {0.50 * $shift_period}] $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max [expr {0.50 * $shift_period}] $core_scan_out
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[16]}]
set_input_delay {*}$cfg -max [expr {0.50 * $shift_period}] [get_ports {scan_in[16]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg -max [expr {0.50 * $shift_period}] [get_ports {scan_out[16]}]
set_input_delay {*}$aon -min 0 [get_ports {scan_in[17]}]
set_input_delay {*}$aon -max [expr {0.50 * $shift_period}] [get_ports {scan_in[17]}]
set_output_delay {*}$aon -min 0 [get_ports {scan_out[17]}]
set_output_delay {*}$aon -max [expr {0.50 * $shift_period}] [get_ports {scan_out[17]}]

# functional ports, held by the tester
set core_ports {lk_* sn_* fl_* tp_* dr_* dw_* wb_*}
set_input_delay {*}$core -min 0 [get_ports $core_ports -filter "direction == input"]
set_input_delay {*}$core -max [expr {0.50 * $shift_period}] [get_ports $core_ports -filter "direction == input"]
set_output_delay {*}$core -min 0 [get_ports $core_ports -filter "direction == output"]
set_output_delay {*}$core -max [expr {0.50 * $shift_period}] [get_ports $core_ports -filter "direction == output"]
set axi {s_axi_* cfg_*}
set_input_delay {*}$cfg -min 0 [get_ports $axi -filter "direction == input"]
set_input_delay {*}$cfg -max [expr {0.50 * $shift_period}] [get_ports $axi -filter "direction == input"]
set_output_delay {*}$cfg -min 0 [get_ports $axi -filter "direction == output"]
set_output_delay {*}$cfg -max [expr {0.50 * $shift_period}] [get_ports $axi -filter "direction == output"]
set_input_delay {*}$aon -min 0 [get_ports pwr_ack]
set_input_delay {*}$aon -max [expr {0.50 * $shift_period}] [get_ports pwr_ack]
set_output_delay {*}$aon -min 0 [get_ports {pwr_req pwr_bank_off*}]
set_output_delay {*}$aon -max [expr {0.50 * $shift_period}] [get_ports {pwr_req pwr_bank_off*}]

# resets
# each reset port asserts asynchronously into its own reset synchronizer, so it gets a bound of half a shift period and no removal check
set_max_delay [expr {0.50 * $shift_period}] -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n rst_aon_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_aon_n}]

# clk_aon crossings
# the chains stay inside their own domains, and the functional crossings into and out of clk_aon keep their synchronizers, so each direction is bounded by one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_aon]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks clk_core]
# hold across the asynchronous boundary has no meaning, the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_aon]
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks clk_core]
