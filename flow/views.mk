# Hand-off views

VIEWS_DIR := $(PROJECT_ROOT)/build/views
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_THREADS ?= 4

# Views come from the release 3.0 layout unless VIEW_VARIANT names g125_lp
# (release 3.2), g125_eco (release 3.1), r2 (release 2.0), eco (release 1.1)
# or base (release 1.0)
VIEW_VARIANT ?= g125
VIEW_SOURCE_DIR := $(LAYOUT_DIR)/results/asap7/txeq/$(VIEW_VARIANT)
VIEW_CONFIG := $(PROJECT_ROOT)/flow/$(if $(filter r2 g125 g125_lp,$(VIEW_VARIANT)),config_$(VIEW_VARIANT).mk,$(if $(filter g125_eco,$(VIEW_VARIANT)),config_g125.mk,config.mk))
VIEW_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(VIEW_CONFIG) NUM_CORES=$(VIEW_THREADS) FLOW_VARIANT=$(VIEW_VARIANT)

# Views are made from the final results alone and never start the layout
VIEW_RESULTS := $(addprefix $(VIEW_SOURCE_DIR)/6_final.,odb def gds spef v)
VIEW_SDCS := $(foreach mode,func shift capture,$(SDC_DIR)/txeq_$(mode).sdc)
VIEW_NEED_LAYOUT = @for file in $(VIEW_RESULTS); do \
  test -f $$file || { echo "views: $$file is missing, run make gds first"; exit 1; }; done

# The source commit is the last one of the layout's inputs, so that
# committing the views does not change it
VIEW_SOURCE = $(shell git -C $(PROJECT_ROOT) log -1 --format=%h -- rtl r2 g125 g125_eco g125_lp constraints flow tools \
  design.json eco scripts/eco_cones.py scripts/spare_eco.py scripts/eco_splice_check.py)

# Timing models by mode and corner, with the corner's Liberty
VIEW_MODELS := func_ss func_ff func_tt shift_ss shift_ff capture_ss capture_ff
VIEW_LIBS := $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/txeq_$(model).lib)
VIEW_CORNER_ss := CORNERS=slow
VIEW_CORNER_ff := CORNERS=fast
VIEW_CORNER_tt := CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,txeq.gds txeq.v txeq_pg.v txeq.lef txeq_ss.spef txeq_tt.spef txeq_ff.spef \
  sdc/txeq_func.sdc sdc/txeq_shift.sdc sdc/txeq_capture.sdc model_check.txt) $(VIEW_LIBS)

.PHONY: views update-views

views: $(VIEW_FILES)
	@echo "views: every view is up to date in $(VIEWS_DIR)"

# Copy the committed views into views/
update-views: views
	@mkdir -p $(PROJECT_ROOT)/views
	cp $(VIEWS_DIR)/txeq.lef $(VIEW_LIBS) $(VIEWS_DIR)/model_check.txt $(PROJECT_ROOT)/views/

$(VIEWS_DIR)/source.txt: FORCE
	@mkdir -p $(@D)
	@test -n "$(VIEW_SOURCE)" || { echo "views: no commit holds the layout's inputs"; exit 1; }
	@echo $(VIEW_SOURCE) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Stream, netlist, parasitics and constraints
$(STAMPS)/views_$(VIEW_VARIANT)_copy.sum: FORCE
	$(VIEW_NEED_LAYOUT)
	$(call digest,$(VIEW_RESULTS) $(VIEW_SDCS))

$(VIEWS_DIR)/txeq.gds: $(STAMPS)/views_$(VIEW_VARIANT)_copy.sum
	@mkdir -p $(@D)
	cp $(VIEW_SOURCE_DIR)/6_final.gds $@

$(VIEWS_DIR)/txeq.v: $(STAMPS)/views_$(VIEW_VARIANT)_copy.sum
	@mkdir -p $(@D)
	cp $(VIEW_SOURCE_DIR)/6_final.v $@

# ASAP7 ships one set of extraction rules (rcx_patterns.rules), so the SS,
# TT and FF corners share the extraction of the final layout.
$(VIEWS_DIR)/txeq_%.spef: $(STAMPS)/views_$(VIEW_VARIANT)_copy.sum
	@mkdir -p $(@D)
	cp $(VIEW_SOURCE_DIR)/6_final.spef $@

# Constraints with the port budgets as plain numbers, so that they read
# without the sign-off tool's sdc.tcl. The arrivals are measured at SS in
# OpenROAD, the sign-off timer, and the written file is read back in a fresh
# OpenROAD session.
VIEW_SDC_WORK := $(VIEW_WORK)/handoff_sdc

$(STAMPS)/views_$(VIEW_VARIANT)_sdc.sum: FORCE $(VIEWS_DIR)/source.txt
	$(VIEW_NEED_LAYOUT)
	$(call digest,$(VIEW_SOURCE_DIR)/6_final.def $(VIEW_SOURCE_DIR)/6_final.spef $(VIEW_SOURCE_DIR)/6_final.v $(VIEW_SDCS) \
	  $(VIEWS_DIR)/source.txt $(addprefix $(PROJECT_ROOT)/,flow/views_sdc.tcl flow/views_sdc_check.tcl \
	  scripts/views_sdc.py))

$(VIEWS_DIR)/sdc/txeq_%.sdc: $(STAMPS)/views_$(VIEW_VARIANT)_sdc.sum
	@mkdir -p $(@D) $(VIEW_SDC_WORK)
	$(VIEW_LAYOUT) OPENROAD_EXE=openroad run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
	  VIEW_DEF=$(VIEW_SOURCE_DIR)/6_final.def VIEW_SPEF=$(VIEW_SOURCE_DIR)/6_final.spef \
	  VIEW_LIBERTY_DIR=$(VIEW_SDC_WORK)/liberty_$* \
	  VIEW_MODE_SDC=$(SDC_DIR)/txeq_$*.sdc VIEW_ARRIVALS=$(VIEW_SDC_WORK)/txeq_$*_arrivals.tsv \
	  VIEW_OPEN_PORTS=$(VIEW_SDC_WORK)/txeq_$*_open_ports.txt
	python3 $(PROJECT_ROOT)/scripts/views_sdc.py --sdc $(SDC_DIR)/txeq_$*.sdc \
	  --arrivals $(VIEW_SDC_WORK)/txeq_$*_arrivals.tsv --source $(VIEW_SOURCE) --out $@.new
	$(VIEW_LAYOUT) OPENROAD_EXE=openroad run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views_sdc_check.tcl \
	  RUN_LOG_NAME_STEM=views_sdc_check_$* VIEW_SDC_FILE=$@.new VIEW_NETLIST=$(VIEW_SOURCE_DIR)/6_final.v \
	  VIEW_OPEN_PORTS=$(VIEW_SDC_WORK)/txeq_$*_open_ports.txt
	mv $@.new $@

# Abstract and supply netlist, checked against the final DEF
$(STAMPS)/views_$(VIEW_VARIANT)_abstract.sum: FORCE $(VIEWS_DIR)/source.txt
	$(VIEW_NEED_LAYOUT)
	$(call digest,$(VIEW_SOURCE_DIR)/6_final.odb $(VIEW_SOURCE_DIR)/6_final.def $(VIEWS_DIR)/source.txt \
	  $(PROJECT_ROOT)/flow/views_abstract.tcl $(PROJECT_ROOT)/scripts/check_views.py)

$(VIEWS_DIR)/txeq.lef $(VIEWS_DIR)/txeq_pg.v &: $(STAMPS)/views_$(VIEW_VARIANT)_abstract.sum
	@mkdir -p $(VIEW_WORK)
	$(VIEW_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract \
	  VIEW_LEF=$(VIEW_WORK)/txeq.lef VIEW_PG_NETLIST=$(VIEWS_DIR)/txeq_pg.v
	sed '1{/^# generated-by:/!q1;s|.*|# make views with flow/views_abstract.tcl, source commit $(VIEW_SOURCE)|}' \
	  $(VIEW_WORK)/txeq.lef > $(VIEWS_DIR)/txeq.lef.new
	! grep -q generated-by $(VIEWS_DIR)/txeq.lef.new
	python3 $(PROJECT_ROOT)/scripts/check_views.py lef --lef $(VIEWS_DIR)/txeq.lef.new --def $(VIEW_SOURCE_DIR)/6_final.def \
	  $(if $(filter eco,$(VIEW_VARIANT)),--release $(PROJECT_ROOT)/views/release-1.0/txeq.lef) \
	  $(if $(filter g125,$(VIEW_VARIANT)),--release $(PROJECT_ROOT)/views/release-2.0/txeq.lef) \
	  $(if $(filter g125_eco g125_lp,$(VIEW_VARIANT)),--release $(PROJECT_ROOT)/views/release-3.0/txeq.lef)
	mv $(VIEWS_DIR)/txeq.lef.new $(VIEWS_DIR)/txeq.lef

# Timing models, one session a mode and corner
$(STAMPS)/views_$(VIEW_VARIANT)_timing.sum: FORCE $(VIEWS_DIR)/source.txt
	$(VIEW_NEED_LAYOUT)
	$(call digest,$(VIEW_SOURCE_DIR)/6_final.odb $(VIEW_SOURCE_DIR)/6_final.spef $(VIEW_SOURCE_DIR)/6_final.v $(VIEW_SDCS) \
	  $(VIEWS_DIR)/source.txt $(addprefix $(PROJECT_ROOT)/,flow/views_timing.tcl flow/views_ports.tcl \
	  flow/views_model_check.tcl scripts/check_views.py scripts/model_check.py))

# Drop the input drivers, which the model would count into every arc
$(VIEW_WORK)/sdc/txeq_%.sdc: $(STAMPS)/views_$(VIEW_VARIANT)_timing.sum
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $(SDC_DIR)/txeq_$*.sdc > $@
	! grep -q set_driving_cell $@

VIEW_MODEL_SDCS := $(foreach mode,func shift capture,$(VIEW_WORK)/sdc/txeq_$(mode).sdc)
.SECONDARY: $(VIEW_MODEL_SDCS)

$(VIEW_LIBS): $(VIEWS_DIR)/txeq_%.lib: $(STAMPS)/views_$(VIEW_VARIANT)_timing.sum $(VIEW_MODEL_SDCS)
	$(VIEW_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_$* \
	  $(VIEW_CORNER_$(call view_corner,$*)) VIEW_SDC_FILE=$(VIEW_WORK)/sdc/txeq_$(call view_mode,$*).sdc \
	  VIEW_LIBRARY=txeq_$* VIEW_MODEL_FILE=$(VIEW_WORK)/txeq_$*.lib VIEW_FLAT_SLACKS=$(VIEW_WORK)/$*_flat.tsv \
	  VIEW_BUDGET_LATENCY=$(VIEW_WORK)/$*_latency.tsv
	sed -e '1{/^\/\* generated-by:/!q1;s|.*|/* make views with flow/views_timing.tcl, source commit $(VIEW_SOURCE) */|}' \
	  -e '2,$${/^[[:space:]]*\/\*.*\*\/[[:space:]]*$$/d}' $(VIEW_WORK)/txeq_$*.lib > $@.new
	! grep -q generated-by $@.new
	python3 $(PROJECT_ROOT)/scripts/check_views.py lib --lib $@.new \
	  --sdc $(SDC_DIR)/txeq_$(call view_mode,$*).sdc
	mv $@.new $@

# Model check: each model in a wrapper against the flat block's port slacks
$(VIEW_WORK)/txeq_view_top.v: $(STAMPS)/views_$(VIEW_VARIANT)_timing.sum
	@mkdir -p $(@D)
	python3 $(PROJECT_ROOT)/scripts/model_check.py wrapper --netlist $(VIEW_SOURCE_DIR)/6_final.v --out $@

$(VIEW_WORK)/wrapper/txeq_%.sdc: $(VIEW_WORK)/sdc/txeq_%.sdc $(STAMPS)/views_$(VIEW_VARIANT)_timing.sum
	@mkdir -p $(@D)
	python3 $(PROJECT_ROOT)/scripts/model_check.py sdc --sdc $< --out $@

VIEW_WRAPPER_SDCS := $(foreach mode,func shift capture,$(VIEW_WORK)/wrapper/txeq_$(mode).sdc)
.SECONDARY: $(VIEW_WRAPPER_SDCS)
VIEW_MODEL_SLACKS := $(foreach model,$(VIEW_MODELS),$(VIEW_WORK)/$(model)_model.tsv)

$(VIEW_MODEL_SLACKS): $(VIEW_WORK)/%_model.tsv: $(VIEWS_DIR)/txeq_%.lib $(VIEW_WORK)/txeq_view_top.v $(VIEW_WRAPPER_SDCS)
	$(VIEW_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views_model_check.tcl RUN_LOG_NAME_STEM=views_$*_model \
	  VIEW_MODEL_FILE=$< VIEW_WRAPPER=$(VIEW_WORK)/txeq_view_top.v VIEW_WRAPPER_TOP=txeq_view_top \
	  VIEW_INSTANCE=u_txeq VIEW_WRAPPER_SDC=$(VIEW_WORK)/wrapper/txeq_$(call view_mode,$*).sdc \
	  VIEW_BUDGET_LATENCY=$(VIEW_WORK)/$*_latency.tsv VIEW_MODEL_SLACKS=$@.new
	mv $@.new $@

$(VIEWS_DIR)/model_check.txt: $(VIEW_MODEL_SLACKS)
	python3 $(PROJECT_ROOT)/scripts/model_check.py table --work $(VIEW_WORK) --models $(VIEW_MODELS) \
	  --source $(VIEW_SOURCE) --out $@.new
	mv $@.new $@

# SDC views against the mode's own constraints
# Every port is timed at SS in OpenROAD, once under the view and once under
# the constraints, each in a session of its own. The comparison fails on an
# input slack that moves or an output slack that reads higher under the view.
VIEW_COMPARE_WORK := $(VIEW_WORK)/sdc_compare
VIEW_COMPARE_TABLES := $(foreach mode,func shift capture,$(foreach set,constraints view, \
  $(VIEW_COMPARE_WORK)/txeq_$(mode)_$(set).tsv))
VIEW_COMPARE_INPUTS := $(VIEW_SOURCE_DIR)/6_final.def $(VIEW_SOURCE_DIR)/6_final.spef \
  $(PROJECT_ROOT)/flow/views_sdc_compare.tcl

# Time one mode under the SDC named first
define view_compare_timing
	$(VIEW_NEED_LAYOUT)
	@mkdir -p $(@D)
	$(VIEW_LAYOUT) OPENROAD_EXE=openroad run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views_sdc_compare.tcl \
	  RUN_LOG_NAME_STEM=views_sdc_compare_$(basename $(@F)) VIEW_DEF=$(VIEW_SOURCE_DIR)/6_final.def \
	  VIEW_SPEF=$(VIEW_SOURCE_DIR)/6_final.spef VIEW_TIMED_SDC=$< VIEW_PORT_SLACKS=$@.new \
	  VIEW_LIBERTY_DIR=$(VIEW_COMPARE_WORK)/liberty_$(basename $(@F))
	mv $@.new $@
endef

.PHONY: views-sdc-compare

views-sdc-compare: $(VIEW_COMPARE_TABLES)
	python3 $(PROJECT_ROOT)/scripts/views_sdc_compare.py --work $(VIEW_COMPARE_WORK) \
	  --out $(VIEW_COMPARE_WORK)/summary.txt

$(VIEW_COMPARE_WORK)/txeq_%_constraints.tsv: $(SDC_DIR)/txeq_%.sdc $(VIEW_COMPARE_INPUTS)
	$(view_compare_timing)

$(VIEW_COMPARE_WORK)/txeq_%_view.tsv: $(VIEWS_DIR)/sdc/txeq_%.sdc $(VIEW_COMPARE_INPUTS)
	$(view_compare_timing)
