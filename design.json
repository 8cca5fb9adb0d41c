{
  "top": "txeq",
  "files": [
    "rtl/txeq_clock_gate.sv",
    "rtl/txeq_clock_mux.sv",
    "rtl/txeq_reset_sync.sv",
    "rtl/txeq_sync.sv",
    "rtl/txeq_regfile_64x64.sv",
    "rtl/txeq_regfile_32x46.sv",
    "rtl/txeq_ram_64x28.sv",
    "rtl/txeq_booth_code.sv",
    "rtl/txeq_mul_cs.sv",
    "rtl/txeq_blk.sv",
    "rtl/txeq_fft.sv",
    "rtl/txeq_eq.sv",
    "rtl/txeq_ifft.sv",
    "rtl/txeq_rbuf.sv",
    "rtl/txeq_clip.sv",
    "rtl/txeq_rchk.sv",
    "rtl/txeq_dfifo.sv",
    "rtl/txeq_regs_apb.sv",
    "rtl/txeq_regs_dsp.sv",
    "rtl/txeq_regs.sv",
    "rtl/txeq_clkctl.sv",
    "rtl/txeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "dac_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dac_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txeq_tb",
    "files": [
      "tb/txeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3",
      "+test=dr4",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=framing",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txeq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/txeq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
