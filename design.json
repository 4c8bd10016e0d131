{
  "top": "dau_top",
  "files": [
    "rtl/dau_icg.sv",
    "rtl/dau_sync.sv",
    "rtl/dau_sram.sv",
    "rtl/dau_clkrst.sv",
    "rtl/dau_mailbox.sv",
    "rtl/dau_add32.sv",
    "rtl/dau_sha256.sv",
    "rtl/dau_hash_msg.sv",
    "rtl/dau_hash.sv",
    "rtl/dau_mont_pe.sv",
    "rtl/dau_mont_acc.sv",
    "rtl/dau_mont.sv",
    "rtl/dau_seq.sv",
    "rtl/dau_domain.sv",
    "rtl/dau_apb_filter.sv",
    "rtl/dau_ring.sv",
    "rtl/dau_regs.sv",
    "rtl/dau_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.66,
      "target_ns": 6.66
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dau_tb",
    "files": [
      "tb/dau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=hash",
      "+test=sessions",
      "+test=errors",
      "+test=locks",
      "+test=apb",
      "+test=ring",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dau_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dau_func.sdc"
    ]
  },
  "goal": {
    "figure": "mul3072_cycles_times_elements",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
