# Release 2.0: synthesis of the patched 1.1 copy with the rewritten units

R2_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/$(R2_DESIGN)"))["files"]))')
R2_SYNTH_INPUTS = $(PROJECT_ROOT)/$(R2_DESIGN) $(TOOLS_DIR)/synth.tcl $(FLOW_SDC) $(addprefix $(PROJECT_ROOT)/,$(R2_SOURCES))

# The unchanged sources come from the patched copy, so it is made first
$(LAYOUT_DIR)/stamps/r2/r2_synth.sum: FORCE $(ECO_DESIGN)
	$(call digest,$(R2_SYNTH_INPUTS))

$(R2_SYN_NETLIST): $(LAYOUT_DIR)/stamps/r2/r2_synth.sum
	$(MAKE) --no-print-directory r2-synth

# Equivalence of the placed release 2.0 netlist with its RTL
.PHONY: r2-equiv

r2-equiv:
	$(MAKE) --no-print-directory equiv VARIANT=r2 PLACED_LAYOUT=$(LAYOUT_DIR)/results/asap7/txeq/r2/3_place.def \
	  SYN_DIR=$(R2_SYN_DIR) EQUIV_DIR=$(PROJECT_ROOT)/build/eq/r2 EQUIV_DESIGN=$(R2_DESIGN)

# The 1.1 testbench with +case=NAME, which the sign-off runs on the extreme
# cases as an extra bench
R2_EXTREME_BENCH := $(PROJECT_ROOT)/build/r2/extreme_tb.sv

$(R2_EXTREME_BENCH): $(ECO_DESIGN) $(PROJECT_ROOT)/scripts/extreme_bench.py
	cd $(PROJECT_ROOT) && python3 scripts/extreme_bench.py --bench $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SRC))/tb/txeq_tb.sv --out $@

.PHONY: r2-extreme-bench

r2-extreme-bench: $(R2_EXTREME_BENCH)
