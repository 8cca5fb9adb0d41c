# Release 3.2: synthesis at 800 ps of 3.1's function with clock gates on the macro pins and register banks

G125_LP_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/$(G125_LP_DESIGN)"))["files"]))')
G125_LP_SYNTH_INPUTS = $(PROJECT_ROOT)/$(G125_LP_DESIGN) $(TOOLS_DIR)/synth_lp.tcl \
  $(PROJECT_ROOT)/constraints/g125/txeq_func.sdc $(addprefix $(PROJECT_ROOT)/,$(G125_LP_SOURCES))

# The unchanged sources come from the patched copy of release 1.1, so it is made first
$(LAYOUT_DIR)/stamps/g125_lp/g125_lp_synth.sum: FORCE $(ECO_DESIGN)
	$(call digest,$(G125_LP_SYNTH_INPUTS))

$(G125_LP_SYN_NETLIST): $(LAYOUT_DIR)/stamps/g125_lp/g125_lp_synth.sum
	$(MAKE) --no-print-directory g125-lp-synth

# Equivalence of the placed release 3.2 netlist with its RTL
.PHONY: g125-lp-equiv

g125-lp-equiv:
	$(MAKE) --no-print-directory equiv VARIANT=g125_lp PLACED_LAYOUT=$(LAYOUT_DIR)/results/asap7/txeq/g125_lp/3_place.def \
	  SYN_DIR=$(G125_LP_SYN_DIR) EQUIV_DIR=$(PROJECT_ROOT)/build/eq/g125_lp EQUIV_DESIGN=$(G125_LP_DESIGN)
