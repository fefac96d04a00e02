{
  "top": "llc_bank",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/llc_sram_data.sv",
    "rtl/llc_sram_tag.sv",
    "rtl/llc_bank_bist.sv",
    "rtl/llc_bank_data.sv",
    "rtl/llc_bank_victim.sv",
    "rtl/llc_bank_nru.sv",
    "rtl/llc_bank_pipe.sv",
    "rtl/llc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "llc_tb",
    "files": [
      "rtl/llc_rf_lpt.sv",
      "rtl/llc_rf_rht.sv",
      "rtl/llc_ctrl_bist.sv",
      "rtl/llc_ctrl_pred.sv",
      "rtl/llc_ctrl_repl.sv",
      "rtl/llc_ctrl_arb.sv",
      "rtl/llc_ctrl.sv",
      "rtl/llc_sync.sv",
      "rtl/llc_reset_sync.sv",
      "rtl/llc_clock_gate.sv",
      "rtl/llc_ring_pipe.sv",
      "rtl/llc_return.sv",
      "rtl/llc_wbuf.sv",
      "rtl/llc_bist_ctrl.sv",
      "rtl/llc_cfg.sv",
      "rtl/llc_slice.sv",
      "model/llc_model.sv",
      "tb/llc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=g_macro[5].u_sram +fault_macros=data5",
      "+test=mbist_fault +sram_fault=u_macro +fault_macros=all",
      "+test=replace",
      "+test=hazards",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=modes",
      "+test=predictor",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/llc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_bank/config.mk",
    "sdc": [
      "flow/constraints/llc_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Improving Inclusive Cache Performance with Two-level Eviction Priority"
    ]
  }
}
