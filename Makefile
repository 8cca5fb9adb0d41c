# txeq build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

# Layout variant: base is release 1.0, r2 is release 2.0, g125 is release
# 3.0 and g125_lp release 3.2, each with its own netlist, settings, outline,
# constraints and stamps
VARIANT ?= base
SDC_DIR := $(PROJECT_ROOT)/constraints$(if $(filter g125 g125_lp,$(VARIANT)),/g125)

# Releases 3.0 and 3.2 run the controller, idle, reset and scan-shift benches
# in their 800 ps copies; the earlier variants keep the 888.9 ps benches
BENCH_SUFFIX := $(if $(filter g125 g125_lp,$(VARIANT)),_800)

include flow/sim_checks.mk
include flow/power.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

LAYOUT_THREADS ?= 8
LAYOUT_DIR := $(PROJECT_ROOT)/build/flow

ifeq ($(VARIANT),base)
LAYOUT_CONFIG := $(PROJECT_ROOT)/flow/config.mk
LAYOUT_NETLIST = $(SYN_NETLIST)
LAYOUT_OUTLINE := $(LAYOUT_DIR)/outline.mk
STAMPS := $(LAYOUT_DIR)/stamps
PICTURE_SUFFIX :=
else ifeq ($(VARIANT),r2)
LAYOUT_CONFIG := $(PROJECT_ROOT)/flow/config_r2.mk
LAYOUT_NETLIST = $(R2_SYN_NETLIST)
LAYOUT_OUTLINE := $(LAYOUT_DIR)/outline_r2.mk
STAMPS := $(LAYOUT_DIR)/stamps/r2
PICTURE_SUFFIX := _r2
else ifeq ($(VARIANT),g125)
LAYOUT_CONFIG := $(PROJECT_ROOT)/flow/config_g125.mk
LAYOUT_NETLIST = $(G125_SYN_NETLIST)
LAYOUT_OUTLINE := $(LAYOUT_DIR)/outline_g125.mk
STAMPS := $(LAYOUT_DIR)/stamps/g125
PICTURE_SUFFIX := _g125
else ifeq ($(VARIANT),g125_lp)
LAYOUT_CONFIG := $(PROJECT_ROOT)/flow/config_g125_lp.mk
LAYOUT_NETLIST = $(G125_LP_SYN_NETLIST)
LAYOUT_OUTLINE := $(LAYOUT_DIR)/outline_g125_lp.mk
STAMPS := $(LAYOUT_DIR)/stamps/g125_lp
PICTURE_SUFFIX := _g125_lp
else
$(error VARIANT must be base, r2, g125 or g125_lp)
endif
RESULTS := $(LAYOUT_DIR)/results/asap7/txeq/$(VARIANT)
BASE_RESULTS := $(LAYOUT_DIR)/results/asap7/txeq/base
BASE_STAMPS := $(LAYOUT_DIR)/stamps
REPORTS := $(LAYOUT_DIR)/reports/asap7/txeq/$(VARIANT)
FLOW_SDC := $(SDC_DIR)/txeq_func.sdc
PLACED_DEF := $(RESULTS)/3_place.def
PICTURE := $(LAYOUT_DIR)/placed$(PICTURE_SUFFIX).png
MACRO_NAMES := $(shell sed -n 's/^export MACRO_NAMES = //p' $(PROJECT_ROOT)/flow/config.mk)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and SDF and ICG cells enter only by hand.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(LAYOUT_DIR) NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(FLOW_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Write the digest of a stage's inputs, touching the stamp only when the
# content changes, so that a stage is redone on new content and not on new
# dates. The scratch file is the shell's own, because the release targets of
# two releases may share a stamp (eco_source.sum) while they run side by side.
define digest
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv $@.$$$$ $@; echo "stamp: $(notdir $@) has new inputs"; fi
endef

.PHONY: FORCE floorplan place picture readme-picture signoff signoff-3.1 signoff-3.0 signoff-2.0 signoff-1.1 signoff-1.0 early check-floorplan check-size ci clean-layout

FORCE:

# Synthesis
SYNTH_INPUTS = $(PROJECT_ROOT)/design.json $(TOOLS_DIR)/synth.tcl $(FLOW_SDC) $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))

$(STAMPS)/synth.sum: FORCE
	$(call digest,$(SYNTH_INPUTS))

$(SYN_NETLIST): $(STAMPS)/synth.sum
	$(MAKE) --no-print-directory synth

# Floorplan: outline, pins, macros, scan swap, taps and grid
FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(FLOW_SDC) $(LAYOUT_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,floorplan.py \
  pins.tcl $(notdir $(MACRO_SCRIPT)) scan_swap.tcl pdn.tcl) $(if $(filter r2 g125 g125_lp,$(VARIANT)),$(PROJECT_ROOT)/flow/config.mk)
MACRO_SCRIPT = $(shell sed -n 's/^export MACRO_PLACEMENT_TCL = $$(FLOW_DIR)\///p' $(LAYOUT_CONFIG))

$(STAMPS)/floorplan.sum: FORCE $(LAYOUT_NETLIST)
	$(call digest,$(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	python3 flow/floorplan.py --netlist $(LAYOUT_NETLIST) --config $(LAYOUT_CONFIG) --out $(LAYOUT_OUTLINE)
	$(LAYOUT) do-yosys do-1_synth do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# Placement: global placement, scan stitching, repair and detailed placement
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(addprefix $(PROJECT_ROOT)/flow/,scan_stitch.tcl \
  place_hooks.tcl spares.tcl) $(if $(filter g125_lp,$(VARIANT)),$(PROJECT_ROOT)/flow/place_hooks_lp.tcl)

$(STAMPS)/place.sum: FORCE $(RESULTS)/2_floorplan.odb
	$(call digest,$(PLACE_INPUTS))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(LAYOUT) do-place

# Export the placed layout for the checks and the picture
$(PLACED_DEF): $(RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/write_def.tcl
	$(LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_def \
	  LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_DEF=$@

# Fail on an unconstrained endpoint, an unmatched constraint, an illegal
# macro or an open supply, and report slack at the slow corner. The stamp is
# only written once the checks pass, so a failure shows again on every run.
CHECK_INPUTS = $(RESULTS)/3_place.odb $(FLOW_SDC) $(PROJECT_ROOT)/flow/check_place.tcl

$(STAMPS)/check.sum: FORCE $(RESULTS)/3_place.odb
	$(call digest,$(CHECK_INPUTS))

$(STAMPS)/check.pass: $(STAMPS)/check.sum
	@rm -f $@
	$(LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check
	@touch $@

$(PICTURE): $(PLACED_DEF) $(PROJECT_ROOT)/flow/picture.tcl
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_PICTURE=$@ MACRO_NAMES="$(MACRO_NAMES)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(LAYOUT_THREADS) $(PROJECT_ROOT)/flow/picture.tcl

place: $(PLACED_DEF) $(PICTURE) $(STAMPS)/check.pass

picture: $(PICTURE)

# Small picture for the README, scaled down from the routed picture with
# ImageMagick (Debian package imagemagick)
README_PICTURE := $(PROJECT_ROOT)/doc/images/txeq_routed$(PICTURE_SUFFIX).png

readme-picture: gds
	@mkdir -p $(dir $(README_PICTURE))
	/usr/bin/convert $(ROUTED_PICTURE) -resize 900x -colors 64 $(README_PICTURE)

# Early sign-off of the constraints and taps on the placed layout
EARLY_CONFIG := $(if $(filter g125_lp,$(VARIANT)),signoff/txeq_g125_lp.toml,$(if $(filter g125,$(VARIANT)),signoff/txeq_g125.toml,$(if $(filter r2,$(VARIANT)),signoff/txeq_r2.toml,signoff/txeq.toml)))

early: $(PLACED_DEF)
	signoff run $(EARLY_CONFIG) --early $(PLACED_DEF) --out $(LAYOUT_DIR)/early$(PICTURE_SUFFIX)

# A layout given as FLOORPLAN_CHECK_DEF is read as it stands, with no rule
# that could rebuild the released stages under another netlist
check-floorplan: $(if $(FLOORPLAN_CHECK_DEF),,$(PLACED_DEF))
	python3 scripts/check_floorplan.py --def $(or $(FLOORPLAN_CHECK_DEF),$(PLACED_DEF)) --config $(LAYOUT_CONFIG)

# Slack by mode on the placed layout, with the mode's constraints and ideal
# clocks as placement sees them, by unit and path class within 150 ps
PLACE_SLACK_DIR = $(LAYOUT_DIR)/reports/place_slack$(PICTURE_SUFFIX)

.PHONY: place-slack

place-slack: $(RESULTS)/3_place.odb
	@mkdir -p $(PLACE_SLACK_DIR)
	for mode in func shift capture; do \
	  $(LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/place_modes.tcl RUN_LOG_NAME_STEM=3_modes_$$mode \
	    LAYOUT_DB=$(RESULTS)/3_place.odb MODE_SDC_FILE=$(SDC_DIR)/txeq_$$mode.sdc LAYOUT_MODE=$$mode \
	    PLACE_SLACK_MARGIN=150 PLACE_PATHS=$(PLACE_SLACK_DIR)/$$mode.tsv > $(PLACE_SLACK_DIR)/$$mode.log 2>&1 \
	    || { tail -20 $(PLACE_SLACK_DIR)/$$mode.log; exit 1; }; \
	done
	python3 scripts/slack_by_unit.py $(foreach mode,func shift capture,$(PLACE_SLACK_DIR)/$(mode).tsv) \
	  | tee $(PLACE_SLACK_DIR)/summary.txt

# Refuse FFT sizes other than 64 and 128 at elaboration
check-size:
	bash scripts/check_sizes.sh

# A released build is signed off only by SIGNOFF PASS. The sign-off returns
# success for SIGNOFF OPEN too, so the release targets read the verdict, the
# last line of the run's output, and fail on any other.
define signoff_pass
mkdir -p $(PROJECT_ROOT)/build/release && signoff run $(1) -j $(LAYOUT_THREADS) $(2) 2>&1 | tee $(PROJECT_ROOT)/build/release/$(notdir $(1:.toml=.log)) && bash $(PROJECT_ROOT)/scripts/require_pass.sh $(PROJECT_ROOT)/build/release/$(notdir $(1:.toml=.log))
endef

# Release 3.2: rebuild release 3.0 to GDS for the frozen pins and the spare
# grid, and release 3.1's routed netlist for the netlist lockstep, build
# release 3.2 from its RTL to GDS, build its views, and run the whole
# sign-off and the project's own checks on it. Only SIGNOFF PASS passes.
G125_MAKE = $(MAKE) --no-print-directory VARIANT=g125
G125_LP_MAKE = $(MAKE) --no-print-directory VARIANT=g125_lp
G125_RESULTS := $(LAYOUT_DIR)/results/asap7/txeq/g125
G125_ECO_RESULTS := $(LAYOUT_DIR)/results/asap7/txeq/g125_eco
G125_LP_RESULTS := $(LAYOUT_DIR)/results/asap7/txeq/g125_lp

signoff:
	$(G125_MAKE) gds
	$(G125_MAKE) $(G125_ECO_SYN_NETLIST)
	$(G125_MAKE) g125-eco-layout
	$(G125_LP_MAKE) gds
	$(G125_LP_MAKE) views VIEW_VARIANT=g125_lp
	$(G125_MAKE) r2-extreme-bench
	$(MAKE) --no-print-directory release-bench-3.2
	$(G125_LP_MAKE) $(G125_LP_RESULTS)/3_place.def
	$(MAKE) --no-print-directory spare-list SPARE_RELEASE=3.2
	@failed=""; \
	{ $(call signoff_pass,signoff/txeq_g125_lp.toml,--record); } || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory g125-lp-check || failed="$$failed g125-lp-check"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The RELEASE bench of release 3.2: the locked bench with the value it
# expects changed to 0x04E2_0302, for the sign-off's mutant and coverage runs
.PHONY: release-bench-3.2

release-bench-3.2: $(PROJECT_ROOT)/build/g125_lp/release_tb.sv

$(PROJECT_ROOT)/build/g125_lp/release_tb.sv: $(PROJECT_ROOT)/tb/release_tb.sv
	@mkdir -p $(@D)
	sed "s/RELEASE_VALUE = 32'h04E2_0301;/RELEASE_VALUE = 32'h04E2_0302;/" $< > $@.new
	grep -q "RELEASE_VALUE = 32'h04E2_0302;" $@.new
	mv $@.new $@

# The project's own checks on the release 3.2 layout, with the 800 ps benches
G125_LP_CHECKS = VARIANT=g125_lp FINAL_RESULTS=$(G125_LP_RESULTS) SIM_CHECK_DEF=$(G125_LP_RESULTS)/6_final.def \
  FLOORPLAN_CHECK_DEF=$(G125_LP_RESULTS)/6_final.def FLOW_OUTLINE=$(LAYOUT_DIR)/outline_g125_lp.mk \
  SCAN_CHAIN_REPORT=$(LAYOUT_DIR)/reports/scan_chains_g125_lp.txt CLKCTL_NET_FINAL=$(G125_LP_RESULTS)/6_final.v \
  SYN_DIR=$(G125_LP_SYN_DIR) POWER_WORKLOAD_BENCH=build/eco/src/tb/txeq_tb.sv RTL_ROOT=$(PROJECT_ROOT) \
  RTL_DESIGN=$(G125_LP_DESIGN)

.PHONY: g125-lp-check g125-lp-modes signoff-3.1

# Insertion and skew in every mode, measured again on the routed layout
g125-lp-modes:
	rm -f $(LAYOUT_DIR)/stamps/g125_lp/modes.pass
	$(G125_LP_MAKE) $(LAYOUT_DIR)/stamps/g125_lp/modes.pass

g125-lp-check:
	@failed=""; \
	$(MAKE) --no-print-directory g125-lp-modes || failed="$$failed insertion-and-skew"; \
	for target in check-floorplan check-layout check-density idle-ratio clkctl-net-sim scan-sim reset-x-sim; do \
	  $(MAKE) --no-print-directory $$target $(G125_LP_CHECKS) || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory clkctl-sim VARIANT=g125_lp || failed="$$failed controller-simulation"; \
	bash tests/unit/clip_pair/run.sh || failed="$$failed clip-and-recheck-pair"; \
	$(MAKE) --no-print-directory spare-list SPARE_RELEASE=3.2 || failed="$$failed spare-list"; \
	RELEASE_EXPECT=3.2 RELEASE_DESIGN=g125_lp/design.json bash tests/unit/release/run.sh || failed="$$failed release-rtl"; \
	RELEASE_EXPECT=3.2 bash tests/unit/release/run.sh $(G125_LP_RESULTS)/6_final.v || failed="$$failed release-netlist"; \
	bash tests/unit/lockstep_chip/run.sh || failed="$$failed lockstep-3.1"; \
	bash tests/unit/lockstep_chip/netlist.sh $(G125_LP_RESULTS)/6_final.v $(G125_ECO_RESULTS)/6_final.v \
	  case_workload case_dr2 case_resets mute_clip apb_reset || failed="$$failed lockstep-netlist-3.1"; \
	$(G125_LP_MAKE) views-sdc-compare VIEW_VARIANT=g125_lp || failed="$$failed sdc-views"; \
	if [ -n "$$failed" ]; then echo "g125-lp-check: failed:$$failed"; exit 1; fi; \
	echo "g125-lp-check: every project check passed on the release 3.2 layout"

# Draw the release 3.2 layout with its new clock gates marked: the 18 macro
# gates and the 51 bank gates, every clock gate outside the clock controllers
G125_LP_PICTURE := $(PROJECT_ROOT)/doc/images/txeq_routed_g125_lp.png
.PHONY: g125-lp-picture

g125-lp-picture: $(G125_LP_RESULTS)/6_final.gds $(PROJECT_ROOT)/scripts/eco_picture.py
	@mkdir -p $(PROJECT_ROOT)/build/g125_lp $(dir $(G125_LP_PICTURE))
	grep -oE '^ +- +[^ ]+ ICG[^ ]+' $(G125_LP_RESULTS)/6_final.def | awk '{print $$2}' \
	  | grep -v '^u_clkctl\.' > $(PROJECT_ROOT)/build/g125_lp/new_gates.txt
	test "$$(wc -l < $(PROJECT_ROOT)/build/g125_lp/new_gates.txt)" -eq 69
	"$${PYTHON_EXE:-python3}" $(PROJECT_ROOT)/scripts/eco_picture.py --def $(G125_LP_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef --cells $(PROJECT_ROOT)/build/g125_lp/new_gates.txt \
	  --macro-names --out $(G125_LP_PICTURE) --size 1800

# Release 3.1: rebuild release 3.0 to GDS, apply the metal-only ECO to its
# routed layout, build the 3.1 views into build/views-3.1, and run the whole
# sign-off and the project's own checks on the ECO layout. Only SIGNOFF PASS
# passes. The committed 3.1 views name cd6b5b1, the last commit that changed
# their layout's inputs.
RELEASE_3_1_VIEWS = VIEW_VARIANT=g125_eco VIEWS_DIR=$(PROJECT_ROOT)/build/views-3.1 VIEW_SOURCE=cd6b5b1

signoff-3.1:
	$(G125_MAKE) gds
	$(G125_MAKE) $(G125_ECO_SYN_NETLIST)
	$(G125_MAKE) g125-eco-layout
	$(G125_MAKE) views $(RELEASE_3_1_VIEWS)
	$(G125_MAKE) r2-extreme-bench
	$(MAKE) --no-print-directory spare-list
	@failed=""; \
	{ $(call signoff_pass,signoff/txeq_g125_eco.toml,--record); } || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory g125-eco-check || failed="$$failed g125-eco-check"; \
	if [ -n "$$failed" ]; then echo "signoff-3.1: failed:$$failed"; exit 1; fi; \
	echo "signoff-3.1: every step passed"

# Release 3.0: rebuild it to GDS, build its views into build/views-3.0, and
# run its whole sign-off and the project's own checks on it. The committed
# 3.0 views name a179d7a, the last commit that changed their layout's inputs.
# The placed DEF is written first, because the floorplan check's planted
# fault in the sign-off reads it.
RELEASE_3_0_VIEWS = VIEW_VARIANT=g125 VIEWS_DIR=$(PROJECT_ROOT)/build/views-3.0 VIEW_SOURCE=a179d7a

signoff-3.0:
	$(G125_MAKE) gds
	$(G125_MAKE) views $(RELEASE_3_0_VIEWS)
	$(G125_MAKE) r2-extreme-bench
	$(G125_MAKE) $(G125_RESULTS)/3_place.def
	$(MAKE) --no-print-directory spare-list SPARE_RELEASE=3.0
	@failed=""; \
	{ $(call signoff_pass,signoff/txeq_g125.toml,--record); } || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory g125-check || failed="$$failed g125-check"; \
	if [ -n "$$failed" ]; then echo "signoff-3.0: failed:$$failed"; exit 1; fi; \
	echo "signoff-3.0: every step passed"

# The project's own checks on the release 3.0 layout, with the 800 ps benches
G125_CHECKS = VARIANT=g125 FINAL_RESULTS=$(G125_RESULTS) SIM_CHECK_DEF=$(G125_RESULTS)/6_final.def \
  FLOORPLAN_CHECK_DEF=$(G125_RESULTS)/6_final.def FLOW_OUTLINE=$(LAYOUT_DIR)/outline_g125.mk \
  SCAN_CHAIN_REPORT=$(LAYOUT_DIR)/reports/scan_chains_g125.txt CLKCTL_NET_FINAL=$(G125_RESULTS)/6_final.v \
  SYN_DIR=$(G125_SYN_DIR) POWER_WORKLOAD_BENCH=build/eco/src/tb/txeq_tb.sv RTL_ROOT=$(PROJECT_ROOT) \
  RTL_DESIGN=$(G125_DESIGN)

.PHONY: g125-check g125-modes signoff-2.0 spare-list update-spares

# Insertion and skew in every mode, measured again on the routed layout
g125-modes:
	rm -f $(LAYOUT_DIR)/stamps/g125/modes.pass
	$(G125_MAKE) $(LAYOUT_DIR)/stamps/g125/modes.pass

# The spare cells of the routed layout, each with its place, checked (ties,
# open outputs, clocks, chains) and compared with the committed list of
# release 3.0, whose every spare must still be there. Release 3.1's list
# also says which spares the ECO uses and for what. make update-spares
# commits a new list.
SPARE_RELEASE ?= 3.1
ifeq ($(SPARE_RELEASE),3.0)
SPARE_LAYOUT := $(G125_RESULTS)
SPARE_LIST := $(PROJECT_ROOT)/build/g125/spares.csv
COMMITTED_SPARES := $(PROJECT_ROOT)/views/release-3.0/txeq_spares.csv
SPARE_USED :=
else ifeq ($(SPARE_RELEASE),3.2)
SPARE_LAYOUT := $(G125_LP_RESULTS)
SPARE_LIST := $(PROJECT_ROOT)/build/g125_lp/spares.csv
COMMITTED_SPARES := $(PROJECT_ROOT)/views/txeq_spares.csv
SPARE_USED :=
else
SPARE_LAYOUT := $(G125_ECO_RESULTS)
SPARE_LIST := $(PROJECT_ROOT)/build/g125_eco/spares.csv
COMMITTED_SPARES := $(PROJECT_ROOT)/views/release-3.1/txeq_spares.csv
SPARE_USED := --used $(PROJECT_ROOT)/build/g125_eco/used.csv
endif

spare-list:
	@mkdir -p $(dir $(SPARE_LIST))
	python3 scripts/spare_list.py --def $(SPARE_LAYOUT)/6_final.def --netlist $(SPARE_LAYOUT)/6_final.v $(SPARE_USED) \
	  --reference $(PROJECT_ROOT)/views/release-3.0/txeq_spares.csv --out $(SPARE_LIST)

update-spares: spare-list
	cp $(SPARE_LIST) $(COMMITTED_SPARES)

g125-check:
	@failed=""; \
	$(MAKE) --no-print-directory g125-modes || failed="$$failed insertion-and-skew"; \
	for target in check-floorplan check-layout check-density idle-ratio clkctl-net-sim scan-sim reset-x-sim; do \
	  $(MAKE) --no-print-directory $$target $(G125_CHECKS) || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory clkctl-sim VARIANT=g125 || failed="$$failed controller-simulation"; \
	bash tests/unit/clip_pair/run.sh || failed="$$failed clip-and-recheck-pair"; \
	$(MAKE) --no-print-directory spare-list SPARE_RELEASE=3.0 || failed="$$failed spare-list"; \
	$(G125_MAKE) views-sdc-compare $(RELEASE_3_0_VIEWS) || failed="$$failed sdc-views"; \
	if [ -n "$$failed" ]; then echo "g125-check: failed:$$failed"; exit 1; fi; \
	echo "g125-check: every project check passed on the release 3.0 layout"

# The project's own checks on the release 3.1 layout: those of 3.0 on the
# ECO layout, and the RELEASE bench on the RTL and on the routed netlist
G125_ECO_CHECKS = VARIANT=g125 FINAL_RESULTS=$(G125_ECO_RESULTS) SIM_CHECK_DEF=$(G125_ECO_RESULTS)/6_final.def \
  FLOORPLAN_CHECK_DEF=$(G125_ECO_RESULTS)/6_final.def FLOW_OUTLINE=$(LAYOUT_DIR)/outline_g125.mk \
  SCAN_CHAIN_REPORT=$(LAYOUT_DIR)/reports/scan_chains_g125.txt CLKCTL_NET_FINAL=$(G125_ECO_RESULTS)/6_final.v \
  SYN_DIR=$(G125_ECO_SYN_DIR) POWER_WORKLOAD_BENCH=build/eco/src/tb/txeq_tb.sv RTL_ROOT=$(PROJECT_ROOT) \
  RTL_DESIGN=$(G125_ECO_DESIGN)

.PHONY: g125-eco-check

g125-eco-check:
	@failed=""; \
	$(MAKE) --no-print-directory g125-eco-modes || failed="$$failed insertion-and-skew"; \
	for target in check-floorplan check-layout check-density idle-ratio clkctl-net-sim scan-sim reset-x-sim; do \
	  $(MAKE) --no-print-directory $$target $(G125_ECO_CHECKS) || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory clkctl-sim VARIANT=g125 || failed="$$failed controller-simulation"; \
	bash tests/unit/clip_pair/run.sh || failed="$$failed clip-and-recheck-pair"; \
	$(MAKE) --no-print-directory spare-list || failed="$$failed spare-list"; \
	bash tests/unit/release/run.sh || failed="$$failed release-rtl"; \
	bash tests/unit/release/run.sh $(G125_ECO_RESULTS)/6_final.v || failed="$$failed release-netlist"; \
	$(G125_MAKE) views-sdc-compare $(RELEASE_3_1_VIEWS) || failed="$$failed sdc-views"; \
	if [ -n "$$failed" ]; then echo "g125-eco-check: failed:$$failed"; exit 1; fi; \
	echo "g125-eco-check: every project check passed on the release 3.1 layout"

# Release 2.0: rebuild it to GDS, build its views into build/views-2.0, and
# run its whole sign-off and the project's own checks on it. Only SIGNOFF
# PASS passes. The committed 2.0 views name a102f4c, the last commit that
# changed their layout's inputs.
R2_MAKE = $(MAKE) --no-print-directory VARIANT=r2
RELEASE_2_0_VIEWS = VIEW_VARIANT=r2 VIEWS_DIR=$(PROJECT_ROOT)/build/views-2.0 VIEW_SOURCE=a102f4c

signoff-2.0:
	$(R2_MAKE) gds
	$(R2_MAKE) views $(RELEASE_2_0_VIEWS)
	$(R2_MAKE) r2-extreme-bench
	$(R2_MAKE) $(LAYOUT_DIR)/results/asap7/txeq/r2/3_place.def
	@failed=""; \
	{ $(call signoff_pass,signoff/txeq_r2.toml,--record); } || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory r2-check || failed="$$failed r2-check"; \
	if [ -n "$$failed" ]; then echo "signoff-2.0: failed:$$failed"; exit 1; fi; \
	echo "signoff-2.0: every step passed"

# The project's own checks on the release 2.0 layout
R2_RESULTS := $(LAYOUT_DIR)/results/asap7/txeq/r2
R2_CHECKS = VARIANT=r2 FINAL_RESULTS=$(R2_RESULTS) SIM_CHECK_DEF=$(R2_RESULTS)/6_final.def \
  FLOORPLAN_CHECK_DEF=$(R2_RESULTS)/6_final.def FLOW_OUTLINE=$(LAYOUT_DIR)/outline_r2.mk \
  SCAN_CHAIN_REPORT=$(LAYOUT_DIR)/reports/scan_chains_r2.txt CLKCTL_NET_FINAL=$(R2_RESULTS)/6_final.v \
  SYN_DIR=$(R2_SYN_DIR) POWER_WORKLOAD_BENCH=build/eco/src/tb/txeq_tb.sv RTL_ROOT=$(PROJECT_ROOT) \
  RTL_DESIGN=$(R2_DESIGN)

.PHONY: r2-check r2-modes

# Insertion and skew in every mode, measured again on the routed layout
r2-modes:
	rm -f $(LAYOUT_DIR)/stamps/r2/modes.pass
	$(R2_MAKE) $(LAYOUT_DIR)/stamps/r2/modes.pass

r2-check:
	@failed=""; \
	$(MAKE) --no-print-directory r2-modes || failed="$$failed insertion-and-skew"; \
	for target in check-floorplan check-layout check-density idle-ratio clkctl-net-sim scan-sim reset-x-sim; do \
	  $(MAKE) --no-print-directory $$target $(R2_CHECKS) || failed="$$failed $$target"; \
	done; \
	bash tools/clkctl_sim.sh || failed="$$failed controller-simulation"; \
	if [ -n "$$failed" ]; then echo "r2-check: failed:$$failed"; exit 1; fi; \
	echo "r2-check: every project check passed on the release 2.0 layout"

# Release 1.1: rebuild release 1.0 to GDS, apply the ECO to its routed
# layout, build the views from the ECO layout into build/views-1.1, and run
# the whole sign-off and the project's own checks on it
# The committed 1.1 views name 412aa4e, the last commit that changed their
# layout's inputs
RELEASE_1_1_VIEWS = VIEW_VARIANT=eco VIEWS_DIR=$(PROJECT_ROOT)/build/views-1.1 VIEW_SOURCE=412aa4e

signoff-1.1: gds eco $(PLACED_DEF)
	$(MAKE) --no-print-directory views $(RELEASE_1_1_VIEWS)
	@failed=""; \
	{ $(call signoff_pass,signoff/txeq_eco.toml); } || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory eco-check || failed="$$failed eco-check"; \
	if [ -n "$$failed" ]; then echo "signoff-1.1: failed:$$failed"; exit 1; fi; \
	echo "signoff-1.1: every step passed"

# Release 1.0 alone: its layout, its views in build/views-1.0, its sign-off
# and the project's own checks on it
FINAL_CHECK_DEF = $(RESULTS)/6_final.def
# The committed 1.0 views name 71fea8d, the last commit that changed their
# layout's inputs
RELEASE_1_0_VIEWS = VIEW_VARIANT=base VIEWS_DIR=$(PROJECT_ROOT)/build/views-1.0 VIEW_SOURCE=71fea8d

signoff-1.0: gds $(PLACED_DEF)
	$(MAKE) --no-print-directory views $(RELEASE_1_0_VIEWS)
	@failed=""; \
	{ $(call signoff_pass,signoff/txeq.toml); } || failed="$$failed sign-off"; \
	for target in check-floorplan check-layout check-density idle-ratio clkctl-net-sim; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for target in scan-sim reset-x-sim; do \
	  $(MAKE) --no-print-directory $$target SIM_CHECK_DEF=$(FINAL_CHECK_DEF) || failed="$$failed $$target"; \
	done; \
	bash tools/clkctl_sim.sh || failed="$$failed controller-simulation"; \
	if [ -n "$$failed" ]; then echo "signoff-1.0: failed:$$failed"; exit 1; fi; \
	echo "signoff-1.0: every step passed"

# Run the checks that CI holds the design to
ci:
	bash scripts/ci.sh

clean-layout:
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/objects $(STAMPS) \
	  $(LAYOUT_DIR)/outline.mk $(PICTURE) $(LAYOUT_DIR)/early
-include flow/back_end.mk
-include flow/eco.mk
-include flow/views.mk
-include flow/r2.mk
-include flow/g125.mk
-include flow/g125_eco.mk
-include flow/g125_lp.mk

# The controller bench on the RTL. Release 3.0 takes the controller from its
# design file, in the patched copy made first from rtl/, and runs the 800 ps
# copy of the bench.
.PHONY: clkctl-sim

clkctl-sim: $(if $(filter g125 g125_lp,$(VARIANT)),$(ECO_DESIGN))
	$(if $(filter g125 g125_lp,$(VARIANT)),CLKCTL_DESIGN=$(G125_DESIGN) CLKCTL_BENCH=tb/clkctl_tb_800.sv \
	  CLKTB_BUILD=$(PROJECT_ROOT)/build/clktb_800) bash tools/clkctl_sim.sh
