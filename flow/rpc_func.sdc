# clocks
set core_period 1066.667
set cfg_period 2133.333
set aon_period 52083.333

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
create_clock -name clk_aon -period $aon_period [get_ports clk_aon]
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

# scan_en is held low in functional mode, so the scan flops capture D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]
set aon [at_mean_arrival clk_aon]

# west, tag pipeline
set west {lk_* sn_* fl_* tp_*}
set_input_delay {*}$core -min 0 [get_ports $west -filter "direction == input"]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports $west -filter "direction == input"]
set_output_delay {*}$core -min 0 [get_ports $west -filter "direction == output"]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports $west -filter "direction == output"]

# south, data-array read and write ports
set south {dr_* dw_*}
set_input_delay {*}$core -min 0 [get_ports $south -filter "direction == input"]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports $south -filter "direction == input"]
set_output_delay {*}$core -min 0 [get_ports $south -filter "direction == output"]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports $south -filter "direction == output"]

# east, fabric writeback
set east {wb_*}
set_input_delay {*}$core -min 0 [get_ports $east -filter "direction == input"]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports $east -filter "direction == input"]
set_output_delay {*}$core -min 0 [get_ports $east -filter "direction == output"]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports $east -filter "direction == output"]

# north, AXI4-Lite and interrupt
set axi {s_axi_* cfg_*}
set_input_delay {*}$cfg -min 0 [get_ports $axi -filter "direction == input"]
set_input_delay {*}$cfg -max [expr {0.50 * $cfg_period}] [get_ports $axi -filter "direction == input"]
set_output_delay {*}$cfg -min 0 [get_ports $axi -filter "direction == output"]
set_output_delay {*}$cfg -max [expr {0.50 * $cfg_period}] [get_ports $axi -filter "direction == output"]

# north, bank power handshake
set_input_delay {*}$aon -min 0 [get_ports pwr_ack]
set_input_delay {*}$aon -max [expr {0.50 * $aon_period}] [get_ports pwr_ack]
set_output_delay {*}$aon -min 0 [get_ports {pwr_req pwr_bank_off*}]
set_output_delay {*}$aon -max [expr {0.50 * $aon_period}] [get_ports {pwr_req pwr_bank_off*}]

# scan ports
# scan_in and scan_out carry no data while scan_en is held low, so they get a bound of half a clk_core period and no hold check
set_max_delay [expr {0.50 * $core_period}] -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay [expr {0.50 * $core_period}] -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# resets
# each reset port asserts asynchronously into its own reset synchronizer, so it gets a bound of half a clk_core period and no removal check
set_max_delay [expr {0.50 * $core_period}] -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n rst_aon_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_aon_n}]

# clk_aon crossings
# clk_aon is asynchronous to clk_core, and only the two-stage synchronized request and acknowledge and the held bank mask cross, so each direction is bounded by one clk_core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_aon]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks clk_core]
# hold across the asynchronous boundary has no meaning, the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_aon]
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks clk_core]
