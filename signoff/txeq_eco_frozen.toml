# Written by scripts/eco_frozen.py from the ECO's cell lists (make eco), and
# committed so that the sign-off compares it with a fresh build

[frozen]
start = "build/flow/results/asap7/txeq/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# 36 new registers and 8 swept cells. The new cells replace 357 fillers,
# which the placement check does not compare.
except = [
  "u_dfifo.dip_flagged$_SDFFE_PP0P_",
  "u_dfifo.lap_mismatch$_SDFF_PP0_",
  "u_dfifo.lap_mismatch_late$_SDFF_PP0_",
  "u_dfifo.mem[0][24]$_DFFE_PP_",
  "u_dfifo.mem[0][25]$_DFFE_PP_",
  "u_dfifo.mem[1][24]$_DFFE_PP_",
  "u_dfifo.mem[1][25]$_DFFE_PP_",
  "u_dfifo.mem[2][24]$_DFFE_PP_",
  "u_dfifo.mem[2][25]$_DFFE_PP_",
  "u_dfifo.mem[3][24]$_DFFE_PP_",
  "u_dfifo.mem[3][25]$_DFFE_PP_",
  "u_dfifo.mem[4][24]$_DFFE_PP_",
  "u_dfifo.mem[4][25]$_DFFE_PP_",
  "u_dfifo.mem[5][24]$_DFFE_PP_",
  "u_dfifo.mem[5][25]$_DFFE_PP_",
  "u_dfifo.mem[6][24]$_DFFE_PP_",
  "u_dfifo.mem[6][25]$_DFFE_PP_",
  "u_dfifo.mem[7][24]$_DFFE_PP_",
  "u_dfifo.mem[7][25]$_DFFE_PP_",
  "u_dfifo.overflow_pending$_SDFFE_PP0P_",
  "u_dfifo.overflow_req$_SDFFE_PP0P_",
  "u_dfifo.u_slip_ack_sync.stage1[0]$_DFF_P_",
  "u_dfifo.u_slip_ack_sync.stage1[1]$_DFF_P_",
  "u_dfifo.u_slip_ack_sync.stage2[0]$_DFF_P_",
  "u_dfifo.u_slip_ack_sync.stage2[1]$_DFF_P_",
  "u_dfifo.underflow_pending$_SDFFE_PP0P_",
  "u_dfifo.underflow_req$_SDFFE_PP0P_",
  "u_dfifo.wr_cont$_SDFF_PP0_",
  "u_regs.u_regs_apb.fifo_slip[0]$_SDFFE_PP0P_",
  "u_regs.u_regs_apb.fifo_slip[1]$_SDFFE_PP0P_",
  "u_regs.u_regs_apb.slip_seen[0]$_SDFF_PP0_",
  "u_regs.u_regs_apb.slip_seen[1]$_SDFF_PP0_",
  "u_regs.u_regs_apb.u_slip_sync.stage1[0]$_DFF_P_",
  "u_regs.u_regs_apb.u_slip_sync.stage1[1]$_DFF_P_",
  "u_regs.u_regs_apb.u_slip_sync.stage2[0]$_DFF_P_",
  "u_regs.u_regs_apb.u_slip_sync.stage2[1]$_DFF_P_",
  "_4223_",
  "_4224_",
  "_4225_",
  "_4226_",
  "_4227_",
  "_4228_",
  "_4229_",
  "_4230_",
]
reason = "Release 1.1 is a functional ECO on the routed release 1.0 layout, so the ports, pins, pin order, outline, placement and clock tree of 1.0 are kept, with these exceptions. The new registers of the DAC FIFO slip status are new sinks of the dsp_clk, dac_clk and pclk trees. The swept cells drove only the old read cones of apb_prdata[5:4], which the new cones replace."
