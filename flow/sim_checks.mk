# Scan shift and reset X simulations

SIM_CHECK_DIR ?= $(PROJECT_ROOT)/build/scansim
SIM_CHECK_DEF ?= $(PROJECT_ROOT)/build/flow/results/asap7/txeq/base/3_place.def
SIM_CHECK_NETLIST ?= $(SIM_CHECK_DEF:.def=.v)
SCAN_CHAIN_REPORT ?= $(PROJECT_ROOT)/build/flow/reports/scan_chains.txt
NETLIST_SIM = SIM_THREADS=$(SIM_THREADS) bash $(TOOLS_DIR)/netlist_sim.sh

# The scan-shift and reset benches of the variant's clock period
SCAN_SIM_BENCH ?= tb/scan_shift_tb$(BENCH_SUFFIX).sv
RESET_X_BENCH ?= tb/reset_x_tb$(BENCH_SUFFIX).sv

# SCAN_BREAK=cut or skip breaks chain SCAN_BREAK_CHAIN in a copy of the
# netlist, to see the check fail
SCAN_BREAK ?=
SCAN_BREAK_CHAIN ?= 0

.PHONY: scan-sim reset-x-sim

scan-sim: $(SIM_CHECK_DEF)
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py --netlist $(SIM_CHECK_NETLIST) --report $(SCAN_CHAIN_REPORT) \
	  --work $(SIM_CHECK_DIR)/shift$(if $(SCAN_BREAK),_$(SCAN_BREAK)) --simulate "$(NETLIST_SIM)" \
	  --bench $(SCAN_SIM_BENCH) $(if $(SCAN_BREAK),--break $(SCAN_BREAK) --break-chain $(SCAN_BREAK_CHAIN))

# Run the RTL and the netlist, and fail if either run failed
reset-x-sim: $(SIM_CHECK_DEF)
	@failed=""; \
	for source in rtl $(SIM_CHECK_NETLIST); do \
	  name=$$([ $$source = rtl ] && echo rtl || echo netlist); \
	  log=$(SIM_CHECK_DIR)/reset_$$name.log; \
	  echo "reset-x-sim: $$name, log in $$log"; \
	  mkdir -p $(SIM_CHECK_DIR); \
	  $(NETLIST_SIM) $(SIM_CHECK_DIR)/reset_$$name reset_x_tb $(PROJECT_ROOT)/$(RESET_X_BENCH) $$source > $$log 2>&1; \
	  status=$$?; \
	  grep '^reset_x: \(unknown\|scan_out\|dac_i/dac_q\|dac_valid never\|DSP_READY never\|APB\)\|BENCH' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-x-sim: failed on$$failed"; exit 1; fi; \
	echo "reset-x-sim: no control output unknown after reset on the RTL and the netlist"

# Clock controller bench on the synthesized and the layout netlist, the
# routed one unless CLKCTL_NET_FINAL names another
CLKCTL_NET_DIR ?= $(PROJECT_ROOT)/build/clknet
CLKCTL_NET_FINAL ?= $(PROJECT_ROOT)/build/flow/results/asap7/txeq/base/6_final.v
CLKCTL_NET_BENCH ?= tb/clkctl_net_tb$(BENCH_SUFFIX).sv
CLKCTL_NET_SIM = SIM_THREADS=$(SIM_THREADS) CLKCTL_NET_BENCH=$(CLKCTL_NET_BENCH) bash $(TOOLS_DIR)/clkctl_net_sim.sh

.PHONY: clkctl-net-sim

clkctl-net-sim:
	@failed=""; \
	for run in synthesized:$(SYN_NETLIST) layout:$(CLKCTL_NET_FINAL); do \
	  name=$${run%%:*}; \
	  echo "clkctl-net-sim: $$name netlist"; \
	  $(CLKCTL_NET_SIM) $${run#*:} $(CLKCTL_NET_DIR)/$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "clkctl-net-sim: failed on$$failed"; exit 1; fi; \
	echo "clkctl-net-sim: BENCH PASS on the synthesized and the layout netlist"
