set design_name rpc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]

# platform
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# the first flavour gives the flops, tie cells and clock buffers
set vt_flavors {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}

set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

foreach corner {SS TT FF} {
  set cell_libs($corner) {}
  foreach vt $vt_flavors {
    lappend cell_libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# macros have a typical view only, used at every corner
set macro_names {fakeram7_128x64 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# synthesis
set clock_period_ps 1066.667
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 8
set clock_gate_skip_modules {rpc_lock}
set synth_keep_modules {
  rpc_record_bank rpc_lookup rpc_update rpc_request rpc_lock
  rpc_scan rpc_move rpc_regs rpc_seq rpc_pwr_aon
}
set tie_hi_cell {TIEHIx1_ASAP7_75t_L H}
set tie_lo_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# floorplan
set target_utilization 0.51
# growth of the cell area from the scan-swapped netlist to placement (buffers and sizing),
# and from placement to the routed design (scan enable and clock trees, hold buffers, repair), measured in run R2
set placement_growth 1.045
set final_growth 1.12
set aspect_ratio 1.5
# frozen at RTL freeze: 51% of the free area at the routed size of release 1.0
set core_size {207.576 138.510}
set die_margin 2.16
set macro_halo 2.0
set bank_channel 8.0
set macro_gap 4.0
set west_band 21.0
set minimum_centre_column 10.0
# the wb_ pins climb to M5 between the staging macros and the east edge
set staging_gap 5.0
set strip_fraction 0.07
set pin_keepout_fraction 0.18
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 30

# pins, each edge listed from south to north or from west to east
set pin_layer_horizontal M4
set pin_layer_vertical M5
# fill and snoop pins take the south end of the west edge, next to the lock table in the south-west band
set west_prefixes {fl_ sn_ lk_ tp_}
set south_prefixes {dr_rd_ dw_ dr_cmd_}
set east_prefixes {wb_}
set north_prefixes {scan_ clk_ rst_ s_axi_ cfg_ pwr_}

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# scan
set scan_max_chain 600
set scan_core_chains 16
set scan_cfg_chain 16
set scan_aon_chain 17
set scan_sync_pattern *sync*stage1*

# placement
set place_density 0.62
# the clock tree will add about this much skew at this size
set setup_margin 30
