{
  "top": "rpc",
  "files": [
    "rtl/rpc_ecc_pkg.sv",
    "rtl/rpc_ecc72_enc.sv",
    "rtl/rpc_ecc72_syn.sv",
    "rtl/rpc_ecc72_fix.sv",
    "rtl/rpc_ecc128_enc.sv",
    "rtl/rpc_ecc128_syn.sv",
    "rtl/rpc_ecc128_fix.sv",
    "rtl/rpc_sram_128x64.sv",
    "rtl/rpc_sram_64x256.sv",
    "rtl/rpc_icg.sv",
    "rtl/rpc_sync.sv",
    "rtl/rpc_reset_sync.sv",
    "rtl/rpc_record_bank.sv",
    "rtl/rpc_lookup.sv",
    "rtl/rpc_lock.sv",
    "rtl/rpc_request.sv",
    "rtl/rpc_update.sv",
    "rtl/rpc_scan.sv",
    "rtl/rpc_move.sv",
    "rtl/rpc_regs.sv",
    "rtl/rpc_seq.sv",
    "rtl/rpc_pwr_aon.sv",
    "rtl/rpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.133333,
      "target_ns": 2.133333
    },
    {
      "port": "clk_aon",
      "period_ns": 52.083333,
      "target_ns": 52.083333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_aon_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpc_tb",
    "files": [
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/rpc_ref.sv",
      "tb/rpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=registers",
      "+test=latency",
      "+test=hammer",
      "+test=stalls",
      "+test=collide",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_aon",
      "+test=exit_enter"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rpc_ref.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/rpc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
