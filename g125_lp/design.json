{
  "top": "txeq",
  "files": [
    "build/eco/src/rtl/txeq_clock_gate.sv",
    "build/eco/src/rtl/txeq_clock_mux.sv",
    "build/eco/src/rtl/txeq_reset_sync.sv",
    "build/eco/src/rtl/txeq_sync.sv",
    "g125_lp/rtl/txeq_regfile_64x64.sv",
    "g125_lp/rtl/txeq_regfile_32x46.sv",
    "g125_lp/rtl/txeq_ram_64x28.sv",
    "build/eco/src/rtl/txeq_booth_code.sv",
    "r2/rtl/txeq_mul_cs.sv",
    "build/eco/src/rtl/txeq_blk.sv",
    "r2/rtl/txeq_fft.sv",
    "r2/rtl/txeq_eq.sv",
    "r2/rtl/txeq_ifft.sv",
    "r2/rtl/txeq_rbuf.sv",
    "r2/rtl/txeq_clip.sv",
    "r2/rtl/txeq_rchk.sv",
    "g125_lp/rtl/txeq_dfifo.sv",
    "g125_lp/rtl/txeq_regs_apb.sv",
    "build/eco/src/rtl/txeq_regs_dsp.sv",
    "build/eco/src/rtl/txeq_regs.sv",
    "build/eco/src/rtl/txeq_clkctl.sv",
    "build/eco/src/rtl/txeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "dac_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/eco/src/tb/txeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=dr1 +period_ns=0.8",
      "+test=dr2 +period_ns=0.8",
      "+test=dr3 +period_ns=0.8",
      "+test=dr4 +period_ns=0.8",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.8",
      "+test=framing +period_ns=0.8",
      "+test=scan +period_ns=0.8",
      "+test=fifo_equal +period_ns=0.8",
      "+test=fifo_slip +period_ns=0.8",
      "+test=fifo_status +period_ns=0.8",
      "+test=apb_rules +period_ns=0.8"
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
    "config": "flow/config_g125_lp.mk",
    "sdc": [
      "constraints/g125/txeq_func.sdc"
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
