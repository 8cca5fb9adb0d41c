# Release 1.1: functional ECO on the routed release 1.0 layout

ECO_DIR := $(PROJECT_ROOT)/build/eco
ECO_PATCH := $(PROJECT_ROOT)/eco/release_1_1.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_EDITS := $(ECO_DIR)/edits.tcl
ECO_RESULTS := $(LAYOUT_DIR)/results/asap7/txeq/eco
ECO_REPORTS := $(LAYOUT_DIR)/reports/asap7/txeq/eco
ECO_SCAN_REPORT := $(ECO_REPORTS)/scan_chains.txt
ECO_LAYOUT = $(BACK_END) FLOW_VARIANT=eco
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R

# Flops that stay out of the chains, as SCAN_SKIP in the layout configuration
ECO_SCAN_SKIP := u_clkctl[./]|[./]stage[12](\\?\[|\$$|$$)

# The sources that the patch applies to, as committed
ECO_COPIED := $(shell git -C $(PROJECT_ROOT) ls-files rtl tb tests model constraints design.json)

.PHONY: eco eco-source eco-check

# Copy the sources and apply the patch
$(BASE_STAMPS)/eco_source.sum: FORCE
	$(call digest,$(ECO_PATCH) $(addprefix $(PROJECT_ROOT)/,$(ECO_COPIED)))

$(ECO_DESIGN): $(BASE_STAMPS)/eco_source.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(PROJECT_ROOT) && cp --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	python3 $(PROJECT_ROOT)/scripts/eco_design.py --design $(ECO_SRC)/design.json \
	  --prefix $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SRC)) --out $@

eco-source: $(ECO_DESIGN)

# Synthesize the patched copy
$(ECO_SYN_NETLIST): $(ECO_DESIGN)
	$(MAKE) --no-print-directory eco-synth

# Write the edits: the changed registers' cones, from the new netlist
$(ECO_EDITS): $(ECO_SYN_NETLIST) $(SYN_NETLIST) $(BASE_RESULTS)/6_final.v $(PROJECT_ROOT)/scripts/eco_cones.py
	python3 $(PROJECT_ROOT)/scripts/eco_cones.py --old $(BASE_RESULTS)/6_final.v --new $(ECO_SYN_NETLIST) \
	  --released $(SYN_NETLIST) --skip '$(ECO_SCAN_SKIP)' --out $@ \
	  --liberty $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
	  $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

# Bring the cones into the routed layout, stitch, place and route them
ECO_ROUTE_INPUTS = $(ECO_EDITS) $(BASE_RESULTS)/5_route.odb $(addprefix $(PROJECT_ROOT)/flow/,eco_functional.tcl eco_place.tcl)

$(BASE_STAMPS)/eco_route.sum: FORCE $(ECO_EDITS) $(BASE_RESULTS)/5_route.odb
	$(call digest,$(ECO_ROUTE_INPUTS))

$(ECO_RESULTS)/5_5_eco_functional.odb: $(BASE_STAMPS)/eco_route.sum
	$(ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_5_eco_functional \
	  ECO_BASE_DB=$(BASE_RESULTS)/5_route.odb ECO_EDITS=$(ECO_EDITS) ECO_SCAN_REPORT=$(ECO_SCAN_REPORT)

# Check hold in every mode on the extracted wires, and pad what misses
ECO_REPAIR_INPUTS = $(ECO_RESULTS)/5_5_eco_functional.odb $(addprefix $(PROJECT_ROOT)/flow/,eco_repair.tcl \
  eco_place.tcl route_figures.tcl) $(foreach mode,$(ECO_MODES),$(SDC_DIR)/txeq_$(mode).sdc)

$(BASE_STAMPS)/eco_repair.sum: FORCE $(ECO_RESULTS)/5_5_eco_functional.odb
	$(call digest,$(ECO_REPAIR_INPUTS))

$(ECO_RESULTS)/5_route.odb: $(BASE_STAMPS)/eco_repair.sum
	input=5_5_eco_functional.odb; \
	for mode in $(ECO_MODES); do \
	  $(ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_repair_$$mode \
	    LAYOUT_MODE=$$mode ECO_INPUT=$$input ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
	    MODE_SDC_FILE=$(SDC_DIR)/txeq_$$mode.sdc || exit 1; \
	  input=5_6_eco_repair_$$mode.odb; \
	done; \
	cp $(ECO_RESULTS)/$$input $@
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# Fill, report on the extracted wires and merge the GDS, as for the release
$(BASE_STAMPS)/eco_finish.sum: FORCE $(ECO_RESULTS)/5_route.odb
	$(call digest,$(ECO_RESULTS)/5_route.odb $(PROJECT_ROOT)/flow/route_final.tcl $(PROJECT_ROOT)/flow/fill.json)

$(ECO_RESULTS)/6_final.gds: $(BASE_STAMPS)/eco_finish.sum $(FILL_LAYERS)
	$(ECO_LAYOUT) do-finish
	$(ECO_LAYOUT) do-gds

# List the new registers, the swept cells and the removed fillers for the
# frozen check. make update-eco copies the table into signoff/.
ECO_FROZEN := $(ECO_DIR)/frozen.toml

$(ECO_FROZEN): $(ECO_RESULTS)/5_route.odb $(PROJECT_ROOT)/scripts/eco_frozen.py
	python3 $(PROJECT_ROOT)/scripts/eco_frozen.py --start $(patsubst $(PROJECT_ROOT)/%,%,$(BASE_RESULTS))/6_final.def \
	  --cells $$(ls $(ECO_REPORTS)/5_*_cells.tsv) --out $@

.PHONY: update-eco

update-eco: $(ECO_FROZEN)
	cp $(ECO_FROZEN) $(PROJECT_ROOT)/signoff/txeq_eco_frozen.toml

# Check insertion and skew in every mode
$(BASE_STAMPS)/eco_modes.pass: $(ECO_RESULTS)/6_final.gds $(PROJECT_ROOT)/flow/route_modes.tcl
	@rm -f $@
	for mode in $(MODES); do \
	  $(ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/route_modes.tcl RUN_LOG_NAME_STEM=6_modes_$$mode \
	    LAYOUT_MODE=$$mode MODE_SDC_FILE=$(SDC_DIR)/txeq_$$mode.sdc \
	    CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) || exit 1; \
	done
	@touch $@

# Draw the ECO layout
ECO_PICTURE := $(LAYOUT_DIR)/routed_eco.png

$(ECO_PICTURE): $(ECO_RESULTS)/6_final.gds $(PROJECT_ROOT)/flow/picture.tcl
	LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_PICTURE=$@ MACRO_NAMES="$(MACRO_NAMES)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(LAYOUT_THREADS) $(PROJECT_ROOT)/flow/picture.tcl

eco: $(ECO_RESULTS)/6_final.gds $(BASE_STAMPS)/eco_modes.pass $(ECO_PICTURE) $(ECO_FROZEN)

# The project's own checks on the ECO layout and its patched sources
ECO_CHECKS = FINAL_RESULTS=$(ECO_RESULTS) SIM_CHECK_DEF=$(ECO_RESULTS)/6_final.def \
  FLOORPLAN_CHECK_DEF=$(ECO_RESULTS)/6_final.def \
  SCAN_CHAIN_REPORT=$(ECO_SCAN_REPORT) CLKCTL_NET_FINAL=$(ECO_RESULTS)/6_final.v SYN_DIR=$(ECO_SYN_DIR) \
  POWER_WORKLOAD_BENCH=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SRC))/tb/txeq_tb.sv RTL_ROOT=$(ECO_SRC)

eco-check:
	@failed=""; \
	for target in check-floorplan check-layout check-density idle-ratio clkctl-net-sim scan-sim reset-x-sim; do \
	  $(MAKE) --no-print-directory $$target $(ECO_CHECKS) || failed="$$failed $$target"; \
	done; \
	bash tools/clkctl_sim.sh || failed="$$failed controller-simulation"; \
	if [ -n "$$failed" ]; then echo "eco-check: failed:$$failed"; exit 1; fi; \
	echo "eco-check: every project check passed on the ECO layout"
