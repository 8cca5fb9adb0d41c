# Idle power and final layout figures

POWER_DIR ?= $(PROJECT_ROOT)/build/power
FINAL_RESULTS ?= $(PROJECT_ROOT)/build/flow/results/asap7/txeq/base
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
FINAL_SPEF ?= $(FINAL_RESULTS)/6_final.spef
FINAL_DEF ?= $(FINAL_RESULTS)/6_final.def
FLOW_OUTLINE ?= $(PROJECT_ROOT)/build/flow/outline.mk

# Liberty corner of the power analysis (TT, SS or FF)
POWER_CORNER ?= TT

# The workload run, which a muted bench can replace to see the check fail
POWER_WORKLOAD_BENCH ?= tb/txeq_tb.sv
POWER_WORKLOAD_TOP ?= txeq_tb
POWER_WORKLOAD_ARGS ?= +test=workload$(if $(filter g125 g125_lp,$(VARIANT)), +period_ns=0.8)

# The idle bench of the variant's clock period
IDLE_BENCH ?= tb/idle_tb$(BENCH_SUFFIX).sv

POWER_SIM = SIM_THREADS=$(SIM_THREADS) bash $(TOOLS_DIR)/power_sim.sh

.PHONY: idle-ratio check-layout

# Standard-cell power muted with clocks running, against the workload
idle-ratio:
	@mkdir -p $(POWER_DIR)
	cd $(PROJECT_ROOT) && python3 scripts/idle_ratio.py --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) \
	  --sdc $(SDC_DIR)/txeq_func.sdc --work $(POWER_DIR)/$(POWER_CORNER) --corner $(POWER_CORNER) \
	  --simulate "$(POWER_SIM)" --analyze "$(PNR_CMD)" --power-script scripts/power.tcl \
	  --workload-bench $(POWER_WORKLOAD_BENCH) --workload-top $(POWER_WORKLOAD_TOP) \
	  --workload-args "$(POWER_WORKLOAD_ARGS)" --idle-bench $(IDLE_BENCH) --idle-top idle_tb

# Utilization, aspect ratio and SLVT share of the final layout
check-layout:
	python3 $(PROJECT_ROOT)/scripts/check_layout.py --def $(FINAL_DEF) --config $(LAYOUT_CONFIG) \
	  --outline $(FLOW_OUTLINE)

# M5 density of the final GDS against the technology LEF. The Python must
# have the klayout module.
FINAL_GDS ?= $(FINAL_RESULTS)/6_final.gds
DENSITY_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-density

check-density:
	$(DENSITY_PYTHON) $(PROJECT_ROOT)/scripts/check_density.py --gds $(FINAL_GDS) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --skip "Pad=the block has no bond pads"
