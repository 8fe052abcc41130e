{
  "top": "naartjie_ifu",
  "files": [
    "rtl/ifu_clock_gate.sv",
    "rtl/ifu_sram_data.sv",
    "rtl/ifu_sram_tag.sv",
    "rtl/ifu_sram_ibuf.sv",
    "rtl/ifu_redirect.sv",
    "rtl/ifu_arb.sv",
    "rtl/ifu_pc.sv",
    "rtl/ifu_icache.sv",
    "rtl/ifu_fill_link.sv",
    "rtl/ifu_fill.sv",
    "rtl/ifu_dec.sv",
    "rtl/ifu_decode.sv",
    "rtl/ifu_ibuf_slice.sv",
    "rtl/ifu_ibuf.sv",
    "rtl/ifu_ccf.sv",
    "rtl/naartjie_ifu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "naartjie_ifu_tb",
    "files": [
      "tb/naartjie_ifu_ref_pkg.sv",
      "tb/naartjie_ifu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=refill",
      "+test=redirect",
      "+test=sched",
      "+test=config",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=line_wait"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ifu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
