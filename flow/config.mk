# txeq layout settings

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(FLOW_DIR)/../build/flow)

# Design
export DESIGN_NAME = txeq
export DESIGN_NICKNAME = txeq
export PLATFORM = asap7
export FLOW_VARIANT = base
export NUM_CORES ?= 8

# Slow corner, with LVT first as synthesis maps it
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SKIP_REPORT_METRICS = 1

# Netlist and constraints come from the make command line
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/../syn/n128/txeq.v
export SDC_FILE ?= $(FLOW_DIR)/../constraints/txeq_func.sdc

# Macros
MACRO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
MACRO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export MACRO_NAMES = fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(MACRO_LEF_DIR)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(MACRO_LIB_DIR)/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
include $(BUILD_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Scan: 14 chains on dsp_clk, 1 on dac_clk and 1 on pclk. Clock controller
# flops and synchronizer stages never join a chain.
export SCAN_CHAINS = 14 1 1
export SCAN_SKIP = u_clkctl[./]|[./]stage[12](\\?\[|\$$|$$)
export SCAN_REPORT = $(BUILD_DIR)/reports/scan_chains.txt

# Power grid and routing layers
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement. The core is sized for 54% with taps and scan flops, so a
# target density of 62% leaves the placer room to spread around the macros.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
