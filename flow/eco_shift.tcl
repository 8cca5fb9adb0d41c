# Shift-mode hold repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] route_figures.tcl]
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Read the shift constraints on the built tree
# The flow repairs the functional mode alone. In shift mode every register
# is on scan_clk, so the scan inputs and outputs and the paths between the
# clock domains get hold checks that the functional mode does not make.
set ::clock_tree_built 1
source $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair hold at both corners, then legalize
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_figures 4_2_shift
write_db $::env(RESULTS_DIR)/4_2_shift.odb
