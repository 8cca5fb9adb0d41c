# txeq release 3.2 layout settings

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(FLOW_DIR)/../build/flow)

# Design
export DESIGN_NAME = txeq
export DESIGN_NICKNAME = txeq
export PLATFORM = asap7
export FLOW_VARIANT = g125_lp
export NUM_CORES ?= 8

# Slow corner, with LVT first as synthesis maps it
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SKIP_REPORT_METRICS = 1

# Netlist and constraints come from the make command line
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/../g125_lp/syn/txeq.v
export SDC_FILE ?= $(FLOW_DIR)/../constraints/g125/txeq_func.sdc

# Macros
MACRO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
MACRO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export MACRO_NAMES = fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(MACRO_LEF_DIR)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(MACRO_LIB_DIR)/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Release 3.2 keeps the outline and pins of release 3.0, so that it drops
# into 3.1's place. The notes below are 3.0's.
include $(BUILD_DIR)/outline_g125_lp.mk
# Outline frozen from the first full pass, as for release 1.0. Synthesis
# gives 11,435 um2 of cells, scan flops, taps and macros, which at 54% is a
# core of 185.382 x 114.210 um. The clock trees, hold buffers and repair
# took that pass to 11,808 um2 after routing, 55.8%, so the core is sized
# for 54% of the routed area. The die, which chip integration places, is
# 1.6:1: 192.618 x 120.420 um, with 430 rows in a core of 188.298 x
# 116.100 um 2.16 um inside each edge.
export CORE_FROZEN = 188.298 116.100
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_g125.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Scan: 14 chains on dsp_clk, 1 on dac_clk and 1 on pclk. Clock controller
# flops and synchronizer stages never join a chain.
export SCAN_CHAINS = 14 1 1
export SCAN_SKIP = u_clkctl[./]|[./]stage[12](\\?\[|\$$|$$)
export SCAN_REPORT = $(BUILD_DIR)/reports/scan_chains_g125_lp.txt

# Power grid and routing layers
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement. The core is sized for 54% with taps and scan flops, so a
# target density of 62% leaves the placer room to spread around the macros.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
# Spare cells go in after the chains are stitched (see flow/spares.tcl for
# the cluster contents and grid), then the new clock gates' SE pins join the
# scan_en tree
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_hooks_lp.tcl

# Back end
# Placement is closed at SS alone. From the clock tree on, the back-end
# targets add CORNERS = slow fast on the command line, and these lists are
# read. The macros have a typical view only, so it serves at both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow unsets SDC_FILE before the tree step, so the hooks that read the
# constraints again take them from a name of their own.
export TIMING_SDC_FILE = $(SDC_FILE)

# Clock tree: SLVT buffers, one tree under each root gate
# The trunk rule is assigned after the tree is built, so the tree builder
# applies none of its own, and it must not copy the clock muxes. The sink
# slew of 75 ps at SS keeps the clock pins under the 60 ps that sign-off
# allows at TT, and the skew bound leaves 30 ps of the 80 ps to the macros
# and the routes.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL} -max_skew 50 -max_sink_slew 75 -apply_ndr none -no_gate_clones -no_inverters
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare_lp.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair_lp.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair after the tree and at global route
# Repair at global route sizes all cells together and moves about 7,000 of
# them to SLVT for misses of a few ps, which costs about 0.4 to 0.8 mW at
# full load. Without threshold moves it sized and buffered instead, and the
# layout reached 55.7% of the core at global route alone and 56.1% in every
# stage, against 55.5% at most, so the moves stay.
# The macros' 50 ps hold is in their Liberty. The margin covers what the
# extracted wires take off the estimated hold slack, about 4 ps here.
export HOLD_SLACK_MARGIN = 10

# Shift-mode hold repair takes the same margin. Nearly every scan link sits
# within 25 ps of its hold limit, so a wider margin buffers all of them
# (8,200 buffers at 25 ps against 390 at 10 ps). The few links that the
# routed wires then push below zero are mended on the routed layout.
export SHIFT_HOLD_SLACK_MARGIN = 10

# Shift-mode setup repair covers the test-mode reset bound, which the
# functional repair never sees. The margin leaves room for the routed wires.
export SHIFT_SETUP_SLACK_MARGIN = 20

# Reorder the scan chains by clock leaf after the tree is built
export SCAN_REORDER = 1

# Global and detailed route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_detail.tcl

# Finish
# The technology LEF asks for 15% to 90% of M5 in every 20 um window, and the
# routed layout holds 8 to 20%, so M5 gets fill. The rules keep the kit's M5
# widths (odd multiples of 24 nm) and stay 0.48 um off every wire.
export USE_FILL = 1
export FILL_CONFIG = $(FLOW_DIR)/fill.json
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/route_final.tcl
