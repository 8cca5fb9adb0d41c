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

# Repair setup where a setting asks for it
# At 800 ps the test-mode reset bound of one fast period is missed by paths
# that the functional mode never times: apb_presetn runs through the read
# multiplexer of the pclk registers once its synchronizer is bypassed.
# Cells may only grow or gain buffers, because every functional path has ten
# nanoseconds here, and a repair free to size down or swap Vt took a fifth of
# the cells off their functional sizes.
if {[info exists ::env(SHIFT_SETUP_SLACK_MARGIN)]} {
  repair_timing -setup -skip_size_down -skip_vt_swap -skip_buffer_removal -skip_pin_swap \
    -setup_margin $::env(SHIFT_SETUP_SLACK_MARGIN) -verbose
}

# Repair hold at both corners, then legalize
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_figures 4_2_shift
write_db $::env(RESULTS_DIR)/4_2_shift.odb
