# Release 3.2: power recovery at 1.25 GHz, a drop-in for release 3.1
include = ["signoff/txeq_g125_lp.limits.toml"]
design = "g125_lp/design.json"

[files]
synth = "build/g125_lp/syn/txeq.v"
def = "build/flow/results/asap7/txeq/g125_lp/6_final.def"
gds = "build/flow/results/asap7/txeq/g125_lp/6_final.gds"

# A new base on the outline and pins of release 3.0, so that it drops into
# 3.1's place: every port keeps its pin shape, layer and order
[frozen]
start = "build/flow/results/asap7/txeq/g125/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Synthesis keeps every register, so the structure and rtl checks pair each
# one with the RTL. The registers that constant or equal values would let it
# join are taken out in the RTL where they are so by construction, and the
# 67 that a trial without the keep policy still joins stay, as the record of
# the release 2.0 levers lists.

# The frozen outline is release 2.0's: 192.618 x 120.420 um, 23,195.06 um2,
# with the pins where 2.0 has them. The limits hold the bar of 25,500 um2.
[[goal]]
figure = "die_area_um2"
max = 23196

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/g125/txeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g125/txeq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/g125/txeq_capture.sdc"]

[[coverage.exclude]]
module = "txeq_fft"
text = ["6'd1: twiddle_", "6'd3: twiddle_", "6'd5: twiddle_", "6'd7: twiddle_", "6'd9: twiddle_", "6'd11: twiddle_", "6'd13: twiddle_", "6'd15: twiddle_", "6'd17: twiddle_", "6'd19: twiddle_", "6'd21: twiddle_", "6'd23: twiddle_", "6'd25: twiddle_", "6'd27: twiddle_", "6'd29: twiddle_", "6'd31: twiddle_", "6'd33: twiddle_", "6'd35: twiddle_", "6'd37: twiddle_", "6'd39: twiddle_", "6'd41: twiddle_", "6'd43: twiddle_", "6'd45: twiddle_", "6'd47: twiddle_", "6'd49: twiddle_", "6'd51: twiddle_", "6'd53: twiddle_", "6'd55: twiddle_", "6'd57: twiddle_", "6'd59: twiddle_", "6'd61: twiddle_", "6'd63: twiddle_"]
reason = "at 64 points the stages read only the even entries of the 128-point twiddle table"


[[coverage.exclude]]
module = "txeq_ifft"
text = ["6'd1: twiddle_", "6'd3: twiddle_", "6'd5: twiddle_", "6'd7: twiddle_", "6'd9: twiddle_", "6'd11: twiddle_", "6'd13: twiddle_", "6'd15: twiddle_", "6'd17: twiddle_", "6'd19: twiddle_", "6'd21: twiddle_", "6'd23: twiddle_", "6'd25: twiddle_", "6'd27: twiddle_", "6'd29: twiddle_", "6'd31: twiddle_", "6'd33: twiddle_", "6'd35: twiddle_", "6'd37: twiddle_", "6'd39: twiddle_", "6'd41: twiddle_", "6'd43: twiddle_", "6'd45: twiddle_", "6'd47: twiddle_", "6'd49: twiddle_", "6'd51: twiddle_", "6'd53: twiddle_", "6'd55: twiddle_", "6'd57: twiddle_", "6'd59: twiddle_", "6'd61: twiddle_", "6'd63: twiddle_"]
reason = "at 64 points the stages read only the even entries of the 128-point twiddle table"

# Shift pulses on the RTL alone, because in the final netlist they shift the stitched chains
[[extra_bench]]
top = "txeq_tb"
files = ["build/eco/src/tb/txeq_tb.sv"]
plusargs = ["+test=scan +shift_pulses +period_ns=0.8"]

# The extreme cases through the workload run, in the 1.1 testbench with
# +case=NAME (make r2-extreme-bench), so that mutants and coverage see them
[[extra_bench]]
top = "txeq_tb"
files = ["build/r2/extreme_tb.sv"]
plusargs = ["+test=workload +case=extreme_rchk +period_ns=0.8", "+test=workload +case=extreme_tap_top +period_ns=0.8", "+test=workload +case=extreme_tap_bottom +period_ns=0.8", "+test=workload +case=extreme_tap_mixed +period_ns=0.8"]

# The RELEASE register in every state of the dsp and dac sides, in the
# copy of the bench that expects 0x04E2_0302 (make release-bench-3.2)
[[extra_bench]]
top = "txeq_release_tb"
files = ["build/g125_lp/release_tb.sv"]
plusargs = ["+test=idle +period_ns=0.8", "+test=resets +period_ns=0.8", "+test=traffic +period_ns=0.8", "+test=apb_reset +period_ns=0.8", "+test=neighbours +period_ns=0.8", "+test=readback +period_ns=0.8"]

# The DAC FIFO after a dac_rst_n pulse near the end of a burst, with the
# release swept over the burst's last 14 words: no word leaves late, and the
# next burst starts with its own first word
[[extra_bench]]
top = "txeq_dac_tail_tb"
files = ["g125_lp/tb/txeq_dac_tail_tb.sv"]
plusargs = ["+dac_phase_ps=244 +period_ns=0.8", "+dac_phase_ps=0 +period_ns=0.8"]

# The workload run of the main bench, at 800 ps as every run of 3.0, gives
# the activity for power
[power]
workload = "test=workload,period_ns=0.8"

# Scan inserted in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps the flops for scan flops, stitches 16 chains from scan_in to scan_out, ANDs each chain end with test_mode and buffers scan_en. It also joins the SE pin of every macro and bank clock gate, which synthesis ties low, to the scan_en tree, so that shift clocks every flop and macro. The RTL has none of these. With scan_en at 0 every scan flop takes its functional input and every gate follows its functional enable."

# Inputs the register map ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are word aligned and decoded from apb_paddr[11:2], so the byte offset is ignored."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No register has a field above bit 29. The widest is TAP[k], whose im field ends at bit 29."

# Test-mode crossings
[[crossing]]
scheme = "other"
from = ["dsp_rst_n", "dac_rst_n"]
modes = ["shift", "capture"]
reason = "In test mode the reset synchronizers are bypassed, so these ports reset the flops and the clock controllers directly and stand in for the dsp-alive flag. The tester holds both high from the first shift to the last capture."

[[crossing]]
scheme = "other"
from = ["apb_presetn"]
modes = ["shift", "capture"]
reason = "In test mode apb_presetn bypasses its synchronizer and acts as the synchronous reset of the pclk flops, which scan_clk clocks. It is then a plain test input of the scan_clk domain."

[[crossing]]
scheme = "other"
from = ["u_clkctl.dsp_test_open", "u_clkctl.dac_test_open"]
to = ["u_clkctl.u_gate_*.u_icg.ENA"]
modes = ["shift"]
reason = "The clock controllers run on the port clocks and set the root gate enables while scan_clk clocks the gates. An enable moves only a few fast cycles after the synchronized scan_en, and the tester moves scan_en while scan_clk is low and at least 20 ns before its next rising edge. The enable has therefore settled while the gate latch is transparent."

# Reset bypass cell
[[crossing]]
scheme = "other"
from = ["u_clkctl.u_dsp_rst_sync.stage2"]
to = ["u_regs.u_regs_dsp.*", "u_eq.ram_ce", "u_eq.ram_we", "u_eq.tap_done", "u_eq.tap_state", "u_dfifo.wr_clear", "u_dfifo.wr_cont", "u_regs.u_regs_apb.u_alive_sync.stage1"]
modes = ["shift", "capture"]
reason = "Not a crossing. Synthesis built the test-mode bypass of the dsp reset synchronizer as one OA222 cell, (~test_mode | dsp_rst_n) & (test_mode | stage2) & (dsp_rst_n | stage2). Its last term keeps a path from stage2 that case analysis cannot close, although with test_mode at 1 the cell gives dsp_rst_n whatever stage2 is."

[[crossing]]
scheme = "other"
from = ["dsp_rst_n"]
to = ["u_regs.u_regs_dsp.*", "u_eq.ram_ce", "u_eq.ram_we", "u_eq.tap_done", "u_eq.tap_state", "u_dfifo.wr_clear", "u_dfifo.wr_cont", "u_regs.u_regs_apb.u_alive_sync.stage1"]
modes = ["func"]
reason = "Not a crossing. The last term of the same OA222 bypass cell keeps a path from dsp_rst_n. With test_mode at 0 the cell gives stage2 whatever dsp_rst_n is, so the dsp domain reset and the dsp-alive flag come only from the synchronizer."

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "dac_rst_n", "apb_presetn"]
modes = ["func"]
reason = "Each reset port clears a two-flop synchronizer on the clock it resets, which releases it two edges later. dsp_rst_n and dac_rst_n also have a synchronizer on the other fast clock for the far side of the DAC FIFO."

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_regs_apb.req", "u_regs.u_regs_dsp.ack"]
reason = "Four-phase request and acknowledge between pclk and dsp_clk. Each side holds its level until it sees the other side answer, so no change is missed."

[[crossing]]
scheme = "synchroniser"
from = ["u_clkctl.u_dsp_rst_sync.stage2", "u_regs.u_regs_dsp.dp_rst"]
reason = "The dsp-alive and muted flags are slow levels that pclk reads for the link state and STATUS."

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_regs_apb.hold_*"]
reason = "The held command, control words, active-set bit and tap word stay still from the rise of req until ack is seen. The dsp side takes them only in its idle state on the synchronized req."

# DAC FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_dfifo.wptr_gray", "u_dfifo.rd_cleared", "u_dfifo.wr_clear"]
reason = "The write pointer crosses to dac_clk in Gray code. wr_clear and rd_cleared are the levels of the flush handshake, each held until the other side answers."

[[crossing]]
scheme = "other"
from = ["u_dfifo.mem"]
to = ["u_dfifo.lap_mismatch"]
reason = "The lap compare of the slip status. When dac_clk is slow, the read of an entry can meet its overwrite, so lap_mismatch samples a changing bit and is followed by lap_mismatch_late before the request level. A sample that misses the change does no harm, because every later read of an overwritten entry repeats the mismatch."

[[crossing]]
scheme = "qualified"
from = ["u_dfifo.mem"]
to = ["u_dfifo.dac_i", "u_dfifo.dac_q", "u_dfifo.underflow_req", "u_dfifo.underflow_pending", "u_dfifo.dip_flagged"]
reason = "An entry is read only after the synchronized write pointer shows it written. Writes go to the entry after the newest, which the reader cannot reach unless the FIFO overfills. The underflow rule reads the cont bit of the entry at the read pointer only while the synchronized level is not 0, so that entry is written and still."

# DAC FIFO slip status
[[crossing]]
scheme = "synchroniser"
from = ["u_dfifo.overflow_req", "u_dfifo.underflow_req"]
reason = "Four-phase requests from dac_clk to pclk. Each level is held until the pclk side's acknowledge comes back, so no change is missed."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_regs_apb.u_slip_sync.stage2"]
reason = "The acknowledges of the slip requests, back from pclk to dac_clk. Each is the synchronized request and is held until the request falls."

# Committed hand-off views of release 3.2, equal to the ones that make views builds
[[rebuilt]]
committed = "views/txeq.lef"
built = "build/views/txeq.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/model_check.txt"
built = "build/views/model_check.txt"

# The committed spare list of release 3.2, equal to the one that make
# spare-list writes from the routed layout
[[rebuilt]]
committed = "views/txeq_spares.csv"
built = "build/g125_lp/spares.csv"

# Own checks, each seen to fail on a planted fault
# Each fault runs its check on one of the sign-off's cores, so the simulations
# are given one thread.

# Scan shift on the routed netlist
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/faults/rewire.py build/flow/results/asap7/txeq/g125_lp/6_final.v \"1'b0\" 'u_dfifo.mem[0][0]$_DFFE_PP_/SI'"
command = "make scan-sim VARIANT=g125_lp SIM_CHECK_DEF=build/flow/results/asap7/txeq/g125_lp/6_final.def SCAN_CHAIN_REPORT=build/flow/reports/scan_chains_g125_lp.txt SIM_THREADS=1"
says = "measured none -: FAIL"
needs = ["build/flow/results/asap7/txeq/g125_lp/6_final.v", "build/flow/results/asap7/txeq/g125_lp/6_final.def", "build/flow/reports/scan_chains_g125_lp.txt"]

# Reset X on the routed netlist
[[fault]]
name = "dac_valid_without_reset"
build = "python3 tests/cases/faults/rewire.py build/flow/results/asap7/txeq/g125_lp/6_final.v 'u_dfifo.dac_valid$_SDFF_PP0_/QN' 'u_dfifo.dac_valid$_SDFF_PP0_/D'"
command = "make reset-x-sim VARIANT=g125_lp SIM_CHECK_DEF=build/flow/results/asap7/txeq/g125_lp/6_final.def RTL_ROOT=$PWD RTL_DESIGN=g125_lp/design.json SIM_THREADS=1"
says = "reset-x-sim: failed on netlist"
needs = ["build/flow/results/asap7/txeq/g125_lp/6_final.v", "build/flow/results/asap7/txeq/g125_lp/6_final.def"]

# Clock controllers on the netlists and the RTL
[[fault]]
name = "dsp_mux_select_on_rising_edge"
build = "python3 tests/cases/faults/swap_master.py build/flow/results/asap7/txeq/g125_lp/6_final.v 'u_clkctl.dsp_sel_scan$_DFF_N_' DFFHQNx3_ASAP7_75t_R"
command = "make clkctl-net-sim VARIANT=g125_lp CLKCTL_NET_FINAL=build/flow/results/asap7/txeq/g125_lp/6_final.v SYN_DIR=build/g125_lp/syn SIM_THREADS=1"
says = "clkctl-net-sim: failed on layout"
needs = ["build/flow/results/asap7/txeq/g125_lp/6_final.v", "build/g125_lp/syn/txeq.v"]

[[fault]]
name = "dac_gate_on_dsp_enable"
build = "python3 tests/cases/faults/rewire.py build/flow/results/asap7/txeq/g125_lp/6_final.v u_clkctl.u_gate_aon.u_icg/ENA u_clkctl.u_gate_dac.u_icg/ENA"
command = "make clkctl-net-sim VARIANT=g125_lp CLKCTL_NET_FINAL=build/flow/results/asap7/txeq/g125_lp/6_final.v SYN_DIR=build/g125_lp/syn SIM_THREADS=1"
says = "clkctl_net: dac_clk controller held in reset while dsp_clk shifts and captures FAILED"
needs = ["build/flow/results/asap7/txeq/g125_lp/6_final.v", "build/g125_lp/syn/txeq.v"]

[[fault]]
patch = "tests/cases/faults/gate_opens_with_mux_switch.patch"
command = "make clkctl-sim VARIANT=g125_lp"
says = "clkctl_sim: failed runs"

# Floorplan and layout figures, on the ECO layout as built
[[fault]]
name = "macro_off_core_edge"
build = "python3 tests/cases/faults/move_component.py build/flow/results/asap7/txeq/g125_lp/6_final.def u_rbuf.u_regfile.u_macro 0 5"
command = "make check-floorplan VARIANT=g125_lp FLOORPLAN_CHECK_DEF=build/flow/results/asap7/txeq/g125_lp/6_final.def"
says = "u_rbuf.u_regfile.u_macro touches no core edge"
needs = ["build/flow/results/asap7/txeq/g125_lp/6_final.def"]

[[fault]]
name = "cells_moved_to_slvt"
build = "sed -i -E '/^COMPONENTS /,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' build/flow/results/asap7/txeq/g125_lp/6_final.def"
command = "make check-layout VARIANT=g125_lp FINAL_RESULTS=build/flow/results/asap7/txeq/g125_lp FLOW_OUTLINE=build/flow/outline_g125_lp.mk"
says = "check_layout: FAIL SLVT share"
needs = ["build/flow/results/asap7/txeq/g125_lp/6_final.def"]

[[fault]]
name = "m5_fill_dropped"
build = "\"${PYTHON_EXE:-python3}\" tests/cases/faults/clear_layer.py build/flow/results/asap7/txeq/g125_lp/6_final.gds txeq_DEF_FILL 50/0"
command = "make check-density VARIANT=g125_lp FINAL_RESULTS=build/flow/results/asap7/txeq/g125_lp"
says = "check_density: FAIL"
needs = ["build/flow/results/asap7/txeq/g125_lp/6_final.gds"]

# Idle power
[[fault]]
name = "unit_gates_held_open"
build = "python3 tests/cases/faults/rewire.py build/flow/results/asap7/txeq/g125_lp/6_final.v u_clkctl.u_gate_aon.u_icg/ENA u_clkctl.u_gate_blk.u_icg/ENA u_clkctl.u_gate_fft.u_icg/ENA u_clkctl.u_gate_eq.u_icg/ENA u_clkctl.u_gate_ifft.u_icg/ENA u_clkctl.u_gate_rbuf.u_icg/ENA u_clkctl.u_gate_clip.u_icg/ENA"
command = "make idle-ratio VARIANT=g125_lp FINAL_RESULTS=build/flow/results/asap7/txeq/g125_lp POWER_WORKLOAD_BENCH=build/eco/src/tb/txeq_tb.sv SIM_THREADS=1 PNR_THREADS=1"
# VARIANT=g125_lp runs the idle bench's 800 ps copy and the workload at +period_ns=0.8
says = "idle_ratio: FAIL: idle ratio"
needs = ["build/flow/results/asap7/txeq/g125_lp/6_final.v", "build/flow/results/asap7/txeq/g125_lp/6_final.spef", "build/eco/src/tb/txeq_tb.sv"]
release = true

# Release 2.0 against 1.1 at the extremes
[[fault]]
patch = "tests/cases/faults/recheck_wraps.patch"
command = "make extreme-sim SIM_THREADS=1"
says = "extreme_sim: failed: extreme_rchk extreme_tap_top"

[[fault]]
patch = "tests/cases/faults/eighth_turn_scale.patch"
command = "sh tests/unit/lockstep/run.sh"
says = "-- fft N=64 lockstep: FAILED"
needs = ["build/eco/src/rtl/txeq_fft.sv", "build/eco/src/rtl/txeq_ifft.sv"]

# Clip and recheck as one unit against release 2.0's pair: a multiplier
# pushed one block late must fail it
[[fault]]
patch = "tests/cases/faults/lambda_one_block_late.patch"
command = "CLIP_PAIR_POINTS=64 bash tests/unit/clip_pair/run.sh verilator"
says = "clip_pair: FAIL"

# Spare cells: a spare missing from the routed layout must fail the list
[[fault]]
name = "spare_gate_removed"
build = "sed -i '/^ *- spare_3_5_nand2_0 NAND2x1/d' build/flow/results/asap7/txeq/g125_lp/6_final.def"
command = "make spare-list SPARE_RELEASE=3.2"
says = "spare_list: FAIL spare_3_5 lacks spare_3_5_nand2_0"
needs = ["build/flow/results/asap7/txeq/g125_lp/6_final.def", "build/flow/results/asap7/txeq/g125_lp/6_final.v", "views/release-3.0/txeq_spares.csv"]

# The DAC tail bench: the FIFO that keeps a short tail must fail it
[[fault]]
patch = "tests/cases/faults/dac_tail_kept.patch"
command = "bash tests/unit/dac_tail/run.sh"
says = "dac_tail: FAIL"

# The RELEASE bench on the RTL: a wrong minor number must fail it
[[fault]]
name = "release_minor_wrong"
build = "sed -i \"s/8'd3, 8'd2}/8'd3, 8'd1}/\" g125_lp/rtl/txeq_regs_apb.sv"
command = "RELEASE_EXPECT=3.2 RELEASE_DESIGN=g125_lp/design.json RELEASE_TESTS=idle bash tests/unit/release/run.sh"
says = "release: FAIL, 1 tests ended otherwise than release 3.2 requires"
needs = ["g125_lp/rtl/txeq_regs_apb.sv"]
