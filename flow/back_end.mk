# Back-end targets

# Time both corners from the clock tree on. The GDS merge reads a run-time
# copy of the platform's layer file, made below.
FILL_LAYERS := $(LAYOUT_DIR)/objects/fill_layers.lyt
BACK_END = $(LAYOUT) CORNERS="slow fast" KLAYOUT_TECH_FILE=$(FILL_LAYERS)

# Stream the M5 fill to the drawn M5 layer
# The platform's layer map has no entry for the fill shapes of the DEF, so
# the merge would drop them without a word.
$(FILL_LAYERS): $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	sed "s|'M5 : 50/0';|'M5 : 50/0';'M5.FILL : 50/0';|" $< > $@
	grep -q "'M5.FILL : 50/0'" $@

.PHONY: cts route gds

# Build the clock tree and repair timing on it
CTS_INPUTS = $(RESULTS)/3_place.odb $(LAYOUT_CONFIG) $(FLOW_SDC) $(addprefix $(PROJECT_ROOT)/flow/,cts_prepare.tcl \
  cts_repair.tcl eco_shift.tcl route_figures.tcl scan_reorder.tcl) \
  $(SDC_DIR)/txeq_shift.sdc $(if $(filter g125_lp,$(VARIANT)),$(addprefix $(PROJECT_ROOT)/flow/,cts_prepare_lp.tcl cts_repair_lp.tcl))

$(STAMPS)/cts.sum: FORCE $(RESULTS)/3_place.odb
	$(call digest,$(CTS_INPUTS))

# The functional mode is repaired in the tree step. Shift-mode hold follows
# in a session of its own, and its database becomes 4_cts.odb.
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(BACK_END) do-4_1_cts
	$(BACK_END) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=4_2_shift \
	  SHIFT_SDC_FILE=$(SDC_DIR)/txeq_shift.sdc
	cp $(RESULTS)/4_2_shift.odb $@

cts: $(RESULTS)/4_cts.odb

# Route globally and in detail, then place the filler cells
# Release 3.2's settings also steer the repair at global route, so its stamp
# takes them in.
ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(addprefix $(PROJECT_ROOT)/flow/,route_global.tcl route_detail.tcl) \
  $(if $(filter g125_lp,$(VARIANT)),$(LAYOUT_CONFIG))

$(STAMPS)/route.sum: FORCE $(RESULTS)/4_cts.odb
	$(call digest,$(ROUTE_INPUTS))

# The stage's own copy of the routed layout is removed, so that only the
# repair below writes 5_route.odb.
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sum
	$(BACK_END) do-route
	rm -f $(RESULTS)/5_route.odb

# Repair the hold misses left on the extracted wires, one mode at a time
ECO_MODES := shift func capture
ECO_HOLD_MARGIN ?= 3
ECO_INPUTS = $(RESULTS)/5_3_fillcell.odb $(PROJECT_ROOT)/flow/eco_route.tcl $(PROJECT_ROOT)/flow/route_figures.tcl \
  $(foreach mode,$(ECO_MODES),$(SDC_DIR)/txeq_$(mode).sdc)

$(STAMPS)/eco.sum: FORCE $(RESULTS)/5_3_fillcell.odb
	$(call digest,$(ECO_INPUTS))

$(RESULTS)/5_route.odb: $(STAMPS)/eco.sum
	input=5_3_fillcell.odb; \
	for mode in $(ECO_MODES); do \
	  $(BACK_END) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_$$mode LAYOUT_MODE=$$mode \
	    ECO_INPUT=$$input ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) MODE_SDC_FILE=$(SDC_DIR)/txeq_$$mode.sdc || exit 1; \
	  input=5_4_eco_$$mode.odb; \
	done; \
	cp $(RESULTS)/$$input $@

route: $(RESULTS)/5_route.odb

# Report on the extracted wires and merge the GDS
FINISH_INPUTS = $(RESULTS)/5_route.odb $(PROJECT_ROOT)/flow/route_final.tcl $(PROJECT_ROOT)/flow/fill.json

$(STAMPS)/finish.sum: FORCE $(RESULTS)/5_route.odb
	$(call digest,$(FINISH_INPUTS))

$(RESULTS)/6_final.gds: $(STAMPS)/finish.sum $(FILL_LAYERS)
	$(BACK_END) do-finish
	$(BACK_END) do-gds

# Check the final layout in every mode against the clock plan's insertion
# and skew at SS, and report its slack
MODES := func shift capture
CLOCK_INSERTION_LIMIT ?= 350
CLOCK_SKEW_LIMIT ?= 80

$(STAMPS)/modes.pass: $(RESULTS)/6_final.gds $(PROJECT_ROOT)/flow/route_modes.tcl
	@rm -f $@
	for mode in $(MODES); do \
	  $(BACK_END) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/route_modes.tcl RUN_LOG_NAME_STEM=6_modes_$$mode LAYOUT_MODE=$$mode \
	    MODE_SDC_FILE=$(SDC_DIR)/txeq_$$mode.sdc CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) || exit 1; \
	done
	@touch $@

# Draw the routed layout
ROUTED_PICTURE := $(LAYOUT_DIR)/routed$(PICTURE_SUFFIX).png

$(ROUTED_PICTURE): $(RESULTS)/6_final.gds $(PROJECT_ROOT)/flow/picture.tcl
	LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_PICTURE=$@ MACRO_NAMES="$(MACRO_NAMES)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(LAYOUT_THREADS) $(PROJECT_ROOT)/flow/picture.tcl

gds: $(RESULTS)/6_final.gds $(STAMPS)/modes.pass $(ROUTED_PICTURE)
