{
  "top": "wce_top",
  "files": [
    "rtl/wce_pkg.sv",
    "rtl/wce_clock_gate.sv",
    "rtl/wce_sram_256x64.sv",
    "rtl/wce_logst.sv",
    "rtl/wce_asm.sv",
    "rtl/wce_cidx.sv",
    "rtl/wce_smeta.sv",
    "rtl/wce_ingr.sv",
    "rtl/wce_mwalk.sv",
    "rtl/wce_rdp.sv",
    "rtl/wce_csr.sv",
    "rtl/wce_slice.sv",
    "rtl/wce_sync2.sv",
    "rtl/wce_rstsync.sv",
    "rtl/wce_hsteer.sv",
    "rtl/wce_gbx.sv",
    "rtl/wce_wbus.sv",
    "rtl/wce_pstage.sv",
    "rtl/wce_rrarb.sv",
    "rtl/wce_regs.sv",
    "rtl/wce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axil_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wce_top_tb",
    "files": [
      "model/wce_model_pkg.sv",
      "tb/wce_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=steer",
      "+test=raw",
      "+test=latency",
      "+test=r8",
      "+test=registers",
      "+test=registers +axil_phase=1",
      "+test=merge",
      "+test=reset",
      "+test=reset +axil_phase=1 +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2 +axil_phase=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wce_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "wce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/wce_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_merge_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
