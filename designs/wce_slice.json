{
  "top": "wce_slice",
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
    "rtl/wce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wce_slice_tb",
    "files": [
      "model/wce_model_pkg.sv",
      "tb/wce_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=stall",
      "+test=r1",
      "+test=r2",
      "+test=r3",
      "+test=r5",
      "+test=stale",
      "+test=younger",
      "+test=reset",
      "+test=random +seed=1",
      "+test=stage +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wce_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/wce_slice.sdc"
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
