# Release 3.1: the RELEASE register, a metal-only ECO on the release 3.0 layout

G125_ECO_DIR := $(PROJECT_ROOT)/build/g125_eco
G125_ECO_PATCH := $(PROJECT_ROOT)/eco/release_3_1.patch

# Copy release 3.0's sources into one folder and apply the patch
$(LAYOUT_DIR)/stamps/g125_eco/source.sum: FORCE $(ECO_DESIGN)
	@mkdir -p $(@D)
	$(call digest,$(G125_ECO_PATCH) $(PROJECT_ROOT)/$(G125_ECO_DESIGN) $(addprefix $(PROJECT_ROOT)/,$(G125_SOURCES)))

$(G125_ECO_SRC)/rtl/.patched: $(LAYOUT_DIR)/stamps/g125_eco/source.sum
	rm -rf $(G125_ECO_SRC)
	mkdir -p $(G125_ECO_SRC)/rtl
	cp $(addprefix $(PROJECT_ROOT)/,$(G125_SOURCES)) $(G125_ECO_SRC)/rtl/
	patch -d $(G125_ECO_SRC) -p1 --forward --no-backup-if-mismatch < $(G125_ECO_PATCH)
	touch $@

.PHONY: g125-eco-source

g125-eco-source: $(G125_ECO_SRC)/rtl/.patched

# Synthesize the patched copy: the reference of the ECO netlist
$(G125_ECO_SYN_NETLIST): $(G125_ECO_SRC)/rtl/.patched $(TOOLS_DIR)/synth.tcl $(PROJECT_ROOT)/constraints/g125/txeq_func.sdc
	$(MAKE) --no-print-directory g125-eco-synth

# The layout of release 3.1 starts from release 3.0's routed database
G125_ECO_RESULTS := $(LAYOUT_DIR)/results/asap7/txeq/g125_eco
G125_ECO_REPORTS := $(LAYOUT_DIR)/reports/asap7/txeq/g125_eco
G125_ECO_STAMPS := $(LAYOUT_DIR)/stamps/g125_eco
G125_ECO_LAYOUT = $(BACK_END) FLOW_VARIANT=g125_eco
G125_ECO_GATES := $(PROJECT_ROOT)/eco/release_3_1_gates.txt
G125_START_SPARES := $(PROJECT_ROOT)/views/release-3.0/txeq_spares.csv
G125_START := $(LAYOUT_DIR)/results/asap7/txeq/g125

define g125_eco_digest
	@mkdir -p $(G125_ECO_STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) has new inputs"; fi
endef

# Map the gates onto the free spares nearest their loads, and connect them
# in a copy of the routed database
G125_ECO_EDIT_INPUTS = $(G125_ECO_GATES) $(G125_START_SPARES) $(G125_START)/6_final.def $(G125_START)/6_final.odb \
  $(addprefix $(PROJECT_ROOT)/,scripts/spare_eco.py flow/eco_spare_edit.tcl)

$(G125_ECO_STAMPS)/edit.sum: FORCE
	$(call g125_eco_digest,$(G125_ECO_EDIT_INPUTS))

$(G125_ECO_RESULTS)/5_5_spare_edit.odb: $(G125_ECO_STAMPS)/edit.sum
	@mkdir -p $(G125_ECO_DIR) $(G125_ECO_RESULTS)
	python3 $(PROJECT_ROOT)/scripts/spare_eco.py --gates $(G125_ECO_GATES) --spares $(G125_START_SPARES) \
	  --def $(G125_START)/6_final.def --tcl $(G125_ECO_DIR)/edits.tcl --used $(G125_ECO_DIR)/used.csv
	$(G125_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_spare_edit.tcl RUN_LOG_NAME_STEM=5_5_spare_edit \
	  ECO_BASE_DB=$(G125_START)/6_final.odb ECO_EDITS=$(G125_ECO_DIR)/edits.tcl \
	  ECO_CHANGED_NETS=$(G125_ECO_DIR)/changed_nets.txt ECO_EDITED_DB=$@ \
	  ECO_EDITED_DEF=$(G125_ECO_RESULTS)/5_5_spare_edit.def ECO_EDITED_NETLIST=$(G125_ECO_RESULTS)/5_5_spare_edit.v

# Time the ECO's endpoints and the reset bound in every mode on the mapped
# netlist, with estimated wires, beside release 3.0 under the same estimate.
# The stamp is written only when the timing passes.
G125_ECO_ENDPOINTS := $(foreach bit,0 8 9 17 21 22 23 26,prdata[$(bit)]) pslverr

$(G125_ECO_STAMPS)/spare_timing.pass: $(G125_ECO_RESULTS)/5_5_spare_edit.odb $(SDC_DIR)/txeq_func.sdc \
  $(SDC_DIR)/txeq_shift.sdc $(SDC_DIR)/txeq_capture.sdc \
  $(addprefix $(PROJECT_ROOT)/,flow/eco_spare_timing.tcl scripts/eco_spare_timing.py)
	@rm -f $@
	@mkdir -p $(G125_ECO_REPORTS)
	for layout in start:$(G125_START)/6_final.odb edit:$(G125_ECO_RESULTS)/5_5_spare_edit.odb; do \
	  for mode in func shift capture; do \
	    $(G125_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_spare_timing.tcl \
	      RUN_LOG_NAME_STEM=5_5_spare_timing_$${layout%%:*}_$$mode LAYOUT_DB=$${layout#*:} LAYOUT_MODE=$$mode \
	      MODE_SDC_FILE=$(SDC_DIR)/txeq_$$mode.sdc ECO_ENDPOINTS='$(G125_ECO_ENDPOINTS)' \
	      ECO_TIMING=$(G125_ECO_REPORTS)/spare_timing_$${layout%%:*}_$$mode.tsv > /dev/null || exit 1; \
	  done; \
	done
	python3 $(PROJECT_ROOT)/scripts/eco_spare_timing.py --before $(G125_ECO_REPORTS)/spare_timing_start_*.tsv \
	  --after $(G125_ECO_REPORTS)/spare_timing_edit_*.tsv | tee $(G125_ECO_REPORTS)/spare_timing.txt
	@touch $@

# Route the changed nets with every other wire held, and splice their wiring
# into the edited database
G125_ECO_ROUTE_INPUTS = $(G125_ECO_RESULTS)/5_5_spare_edit.odb $(G125_ECO_DIR)/changed_nets.txt \
  $(addprefix $(PROJECT_ROOT)/,flow/eco_splice_route.tcl flow/eco_splice_scratch.tcl scripts/eco_splice_check.py)

$(G125_ECO_STAMPS)/route.sum: FORCE $(G125_ECO_RESULTS)/5_5_spare_edit.odb
	$(call g125_eco_digest,$(G125_ECO_ROUTE_INPUTS))

$(G125_ECO_RESULTS)/6_1_fill.odb: $(G125_ECO_STAMPS)/route.sum $(G125_ECO_STAMPS)/spare_timing.pass
	$(G125_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_splice_route.tcl RUN_LOG_NAME_STEM=5_6_spare_route \
	  ECO_INPUT_DB=$(G125_ECO_RESULTS)/5_5_spare_edit.odb ECO_CHANGED_NETS=$(G125_ECO_DIR)/changed_nets.txt \
	  ECO_WORK_DIR=$(G125_ECO_DIR)/route ECO_OUTPUT_DB=$@
	cp $(G125_START)/5_route.sdc $(G125_ECO_RESULTS)/5_route.sdc

# Report on the extracted wires and merge the GDS, keeping 3.0's fill
$(G125_ECO_RESULTS)/6_final.gds: $(G125_ECO_RESULTS)/6_1_fill.odb $(PROJECT_ROOT)/flow/route_final.tcl $(FILL_LAYERS)
	$(G125_ECO_LAYOUT) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(G125_ECO_LAYOUT) do-gds

# Insertion and skew in every mode, measured again on the ECO layout
$(G125_ECO_STAMPS)/modes.pass: $(G125_ECO_RESULTS)/6_final.gds $(PROJECT_ROOT)/flow/route_modes.tcl
	@rm -f $@
	for mode in $(MODES); do \
	  $(G125_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/route_modes.tcl RUN_LOG_NAME_STEM=6_modes_$$mode \
	    LAYOUT_MODE=$$mode MODE_SDC_FILE=$(SDC_DIR)/txeq_$$mode.sdc CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) || exit 1; \
	done
	@touch $@

.PHONY: g125-eco-layout g125-eco-modes

g125-eco-layout: $(G125_ECO_RESULTS)/6_final.gds $(G125_ECO_STAMPS)/modes.pass

g125-eco-modes:
	rm -f $(G125_ECO_STAMPS)/modes.pass
	$(MAKE) --no-print-directory VARIANT=g125 $(G125_ECO_STAMPS)/modes.pass

# Draw the ECO layout with the spares it uses and the nets it routes marked,
# over the whole die and over the APB corner
G125_ECO_PICTURES := $(LAYOUT_DIR)/routed_g125_eco.png $(LAYOUT_DIR)/routed_g125_eco_apb.png
G125_ECO_PICTURE_ARGS = --def $(G125_ECO_RESULTS)/6_final.def --lef $(FLOW_HOME)/platforms/asap7/lef \
  --cells $(G125_ECO_DIR)/used_cells.txt --nets $(G125_ECO_DIR)/changed_nets.txt

$(G125_ECO_PICTURES) &: $(G125_ECO_RESULTS)/6_final.gds $(PROJECT_ROOT)/scripts/eco_picture.py
	tail -n +2 $(G125_ECO_DIR)/used.csv | cut -d, -f3 > $(G125_ECO_DIR)/used_cells.txt
	"$${PYTHON_EXE:-python3}" $(PROJECT_ROOT)/scripts/eco_picture.py $(G125_ECO_PICTURE_ARGS) \
	  --out $(LAYOUT_DIR)/routed_g125_eco.png --size 1800
	"$${PYTHON_EXE:-python3}" $(PROJECT_ROOT)/scripts/eco_picture.py $(G125_ECO_PICTURE_ARGS) \
	  --area "20 84 86 120.4" --out $(LAYOUT_DIR)/routed_g125_eco_apb.png --size 1800

g125-eco-layout: $(G125_ECO_PICTURES)
