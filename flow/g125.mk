# Release 3.0: synthesis at 800 ps of 2.0's sources with the units rewritten for speed

G125_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/$(G125_DESIGN)"))["files"]))')
G125_SYNTH_INPUTS = $(PROJECT_ROOT)/$(G125_DESIGN) $(TOOLS_DIR)/synth.tcl $(PROJECT_ROOT)/constraints/g125/txeq_func.sdc \
  $(addprefix $(PROJECT_ROOT)/,$(G125_SOURCES))

# The unchanged sources come from the patched copy, so it is made first
$(LAYOUT_DIR)/stamps/g125/g125_synth.sum: FORCE $(ECO_DESIGN)
	$(call digest,$(G125_SYNTH_INPUTS))

$(G125_SYN_NETLIST): $(LAYOUT_DIR)/stamps/g125/g125_synth.sum
	$(MAKE) --no-print-directory g125-synth

# Equivalence of the placed release 3.0 netlist with its RTL
.PHONY: g125-equiv

g125-equiv:
	$(MAKE) --no-print-directory equiv VARIANT=g125 PLACED_LAYOUT=$(LAYOUT_DIR)/results/asap7/txeq/g125/3_place.def \
	  SYN_DIR=$(G125_SYN_DIR) EQUIV_DIR=$(PROJECT_ROOT)/build/eq/g125 EQUIV_DESIGN=$(G125_DESIGN)
