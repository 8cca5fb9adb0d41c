# Tool commands

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TOOLS_DIR)/..)
FFT_POINTS ?= 64

# Synthesis
SYN_THREADS ?= 4
SYN_DIR ?= $(PROJECT_ROOT)/build/syn/n$(FFT_POINTS)
SYN_NETLIST = $(SYN_DIR)/txeq.v
SYN_CELLS = $(SYN_DIR)/cells.txt
SYN_CMD = gatesyn $(TOOLS_DIR)/synth.tcl -root $(PROJECT_ROOT) -out $(SYN_DIR) \
          -points $(FFT_POINTS) -threads $(SYN_THREADS)

# Synthesis of the ECO's patched copy of the sources
ECO_SRC ?= $(PROJECT_ROOT)/build/eco/src
ECO_SYN_DIR ?= $(PROJECT_ROOT)/build/eco/syn
ECO_SYN_NETLIST = $(ECO_SYN_DIR)/txeq.v
ECO_SYN_CMD = gatesyn $(TOOLS_DIR)/synth.tcl -root $(ECO_SRC) -out $(ECO_SYN_DIR) \
              -points $(FFT_POINTS) -threads $(SYN_THREADS)

# Synthesis of release 2.0, whose design file names the patched copy and the rewritten units
R2_DESIGN ?= r2/design.json
R2_SYN_DIR ?= $(PROJECT_ROOT)/build/r2/syn
R2_SYN_NETLIST = $(R2_SYN_DIR)/txeq.v
R2_SYN_CMD = gatesyn $(TOOLS_DIR)/synth.tcl -root $(PROJECT_ROOT) -design $(R2_DESIGN) -out $(R2_SYN_DIR) \
             -points $(FFT_POINTS) -threads $(SYN_THREADS)

# Synthesis of release 3.0 at 800 ps, with its own design file and constraints
G125_DESIGN ?= g125/design.json
G125_SYN_DIR ?= $(PROJECT_ROOT)/build/g125/syn
G125_SYN_NETLIST = $(G125_SYN_DIR)/txeq.v
G125_SYN_CMD = gatesyn $(TOOLS_DIR)/synth.tcl -root $(PROJECT_ROOT) -design $(G125_DESIGN) \
               -sdc constraints/g125/txeq_func.sdc -out $(G125_SYN_DIR) -points $(FFT_POINTS) -threads $(SYN_THREADS)

# Synthesis of release 3.1, the patched copy of release 3.0's sources
G125_ECO_DESIGN ?= g125_eco/design.json
G125_ECO_SRC ?= $(PROJECT_ROOT)/build/g125_eco/src
G125_ECO_SYN_DIR ?= $(PROJECT_ROOT)/build/g125_eco/syn
G125_ECO_SYN_NETLIST = $(G125_ECO_SYN_DIR)/txeq.v
G125_ECO_SYN_CMD = gatesyn $(TOOLS_DIR)/synth.tcl -root $(PROJECT_ROOT) -design $(G125_ECO_DESIGN) \
                   -sdc constraints/g125/txeq_func.sdc -out $(G125_ECO_SYN_DIR) -points $(FFT_POINTS) -threads $(SYN_THREADS)

# Synthesis of release 3.2 at 800 ps, with clock gating of the register banks
G125_LP_DESIGN ?= g125_lp/design.json
G125_LP_SYN_DIR ?= $(PROJECT_ROOT)/build/g125_lp/syn
G125_LP_SYN_NETLIST = $(G125_LP_SYN_DIR)/txeq.v
G125_LP_SYN_CMD = gatesyn $(TOOLS_DIR)/synth_lp.tcl -root $(PROJECT_ROOT) -design $(G125_LP_DESIGN) \
                  -sdc constraints/g125/txeq_func.sdc -out $(G125_LP_SYN_DIR) -points $(FFT_POINTS) -threads $(SYN_THREADS)

# Trial synthesis of one unit, for the area levers
UNIT_SYN_CMD = gatesyn $(TOOLS_DIR)/unit_synth.tcl -points $(FFT_POINTS) -threads $(SYN_THREADS)

# Router, also for the layout flow
PNR_THREADS ?= 4
OPENROAD_EXE ?= /usr/local/bin/laypnr
OR_ARGS ?= -no_splash
PNR_CMD = $(OPENROAD_EXE) -exit -no_init $(OR_ARGS) -threads $(PNR_THREADS)

# Simulator
SIM_DIR ?= $(PROJECT_ROOT)/build/sim
SIM_SEED ?= 1
SIM_TEST ?= workload
SIM_THREADS ?= 4
SIM_FILES = $(SIM_DIR)/files.f
SIM_CMD = poppy sim -f $(SIM_FILES) --top txeq_tb --seed $(SIM_SEED) \
          --threads $(SIM_THREADS) +test=$(SIM_TEST)

# Equivalence checker
# It refuses inputs reached through a link or lying in its working folder, so it runs in the real
# parent of the synthesis folder.
EQUIV_JOB = $(notdir $(SYN_DIR))/equiv.yaml
EQUIV_CMD = eqcheck --config $(EQUIV_JOB)

# Equivalence of the placed netlist
# The netlist is written beside the placed DEF, so the DEF is the target that brings it up to date.
EQUIV_THREADS ?= 4
EQUIV_DIR ?= $(PROJECT_ROOT)/build/eq/n$(FFT_POINTS)
PLACED_LAYOUT = $(PROJECT_ROOT)/build/flow/results/asap7/txeq/base/3_place.def
PLACED_NETLIST ?= $(PLACED_LAYOUT:.def=.v)
EQUIV_DESIGN ?= design.json
EQUIV_PLACE_CMD = bash $(TOOLS_DIR)/equiv_place.sh $(PROJECT_ROOT) $(PLACED_NETLIST) $(EQUIV_DIR) \
                  $(SYN_DIR)/stages $(FFT_POINTS) $(EQUIV_THREADS) $(EQUIV_DESIGN)

.PHONY: synth eco-synth r2-synth g125-synth g125-eco-synth g125-lp-synth sdc-check sim equiv equiv-synth

synth:
	@mkdir -p $(SYN_DIR)
	( $(SYN_CMD); echo $$? > $(SYN_DIR)/synth.rc ) 2>&1 | tee $(SYN_DIR)/synth.log
	@exit $$(cat $(SYN_DIR)/synth.rc)

eco-synth:
	@mkdir -p $(ECO_SYN_DIR)
	( $(ECO_SYN_CMD); echo $$? > $(ECO_SYN_DIR)/synth.rc ) 2>&1 | tee $(ECO_SYN_DIR)/synth.log
	@exit $$(cat $(ECO_SYN_DIR)/synth.rc)

r2-synth:
	@mkdir -p $(R2_SYN_DIR)
	( $(R2_SYN_CMD); echo $$? > $(R2_SYN_DIR)/synth.rc ) 2>&1 | tee $(R2_SYN_DIR)/synth.log
	@exit $$(cat $(R2_SYN_DIR)/synth.rc)

g125-synth:
	@mkdir -p $(G125_SYN_DIR)
	( $(G125_SYN_CMD); echo $$? > $(G125_SYN_DIR)/synth.rc ) 2>&1 | tee $(G125_SYN_DIR)/synth.log
	@exit $$(cat $(G125_SYN_DIR)/synth.rc)

g125-eco-synth:
	@mkdir -p $(G125_ECO_SYN_DIR)
	( $(G125_ECO_SYN_CMD); echo $$? > $(G125_ECO_SYN_DIR)/synth.rc ) 2>&1 | tee $(G125_ECO_SYN_DIR)/synth.log
	@exit $$(cat $(G125_ECO_SYN_DIR)/synth.rc)

g125-lp-synth:
	@mkdir -p $(G125_LP_SYN_DIR)
	( $(G125_LP_SYN_CMD); echo $$? > $(G125_LP_SYN_DIR)/synth.rc ) 2>&1 | tee $(G125_LP_SYN_DIR)/synth.log
	@exit $$(cat $(G125_LP_SYN_DIR)/synth.rc)

sdc-check:
	@mkdir -p $(SYN_DIR)/sdc
	@failed=""; for mode in func shift capture; do \
	  SDC_MODE=$$mode SDC_DIR=$(SDC_DIR) SDC_NETLIST=$(SYN_NETLIST) $(PNR_CMD) -log $(SYN_DIR)/sdc/$$mode.log \
	    $(PROJECT_ROOT)/constraints/check_modes.tcl > /dev/null || failed="$$failed $$mode"; \
	  grep '^check:\|^Warning:\|^worst\|^tns\|^\[WARNING STA\|^\[ERROR' $(SYN_DIR)/sdc/$$mode.log; \
	  if grep -q '^\[WARNING STA\|^\[ERROR' $(SYN_DIR)/sdc/$$mode.log; then failed="$$failed $$mode"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sdc-check: failed in$$failed"; exit 1; fi; echo "sdc-check: all modes clean"

sim:
	@mkdir -p $(SIM_DIR)
	cd $(PROJECT_ROOT) && python3 -c 'import json, glob; d = json.load(open("design.json")); \
	  models = sorted(glob.glob("model/cells/*.sv") + glob.glob("model/macros/*.sv")); \
	  print("\n".join(d["files"] + models + d["bench"]["files"]))' > $(SIM_FILES)
	cd $(PROJECT_ROOT) && ( $(SIM_CMD); echo $$? > $(SIM_DIR)/sim.rc ) 2>&1 | tee $(SIM_DIR)/sim.log
	@exit $$(cat $(SIM_DIR)/sim.rc)

equiv: $(PLACED_LAYOUT)
	@mkdir -p $(EQUIV_DIR)
	( $(EQUIV_PLACE_CMD); echo $$? > $(EQUIV_DIR).rc ) 2>&1 | tee $(EQUIV_DIR).log
	@exit $$(cat $(EQUIV_DIR).rc)

equiv-synth:
	@test -f $(SYN_DIR)/$(notdir $(EQUIV_JOB)) || { echo "equiv-synth: run make synth first"; exit 1; }
	cd $(realpath $(SYN_DIR)/..) && ( $(EQUIV_CMD); echo $$? > $(SYN_DIR)/equiv.rc ) 2>&1 | tee $(SYN_DIR)/equiv.log
	@exit $$(cat $(SYN_DIR)/equiv.rc)

# Extreme cases in the top-level testbench, on the design file given
EXTREME_DESIGN ?= $(R2_DESIGN)
EXTREME_DIR ?= $(PROJECT_ROOT)/build/extreme/$(notdir $(patsubst %/,%,$(dir $(EXTREME_DESIGN))))
EXTREME_CMD = SIM_THREADS=$(SIM_THREADS) bash $(TOOLS_DIR)/extreme_sim.sh $(EXTREME_DESIGN) $(EXTREME_DIR)

.PHONY: extreme-sim

extreme-sim:
	$(EXTREME_CMD)
