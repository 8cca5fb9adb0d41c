# Post-route hold repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] route_figures.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set mode $::env(LAYOUT_MODE)
set stage 5_4_eco_$mode
set margin $::env(ECO_HOLD_MARGIN)

# Count the placed cells other than fillers
proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Extract the routed wires and give them to both corners
proc read_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Read the mode's constraints on the extracted wires
# The wires are read before the constraints, so that the port budgets find
# the mean clock arrival, and again after them for the loads set there.
set ::clock_tree_built 1
set spef $::env(RESULTS_DIR)/$stage.spef
read_wires $spef
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set hold_wns [lindex [corner_slack min fast] 0]
set setup_wns [lindex [corner_slack max slow] 0]
puts [format "eco: %s before repair: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $mode $setup_wns $hold_wns]

# Leave a layout that meets the margin untouched
if {$hold_wns >= $margin} {
  puts "eco: $mode meets the $margin ps hold margin, nothing to repair"
  write_db $::env(RESULTS_DIR)/$stage.odb
  exit
}

# Pad the hold misses and legalize around the fixed cells
# The fillers leave first, so that the new buffers find sites next to
# their loads, and come back once the wires are done.
set before [logic_cells]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route the touched nets and check the result
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set file [open $::env(REPORTS_DIR)/${stage}_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
close $file
if {$violations > 0} {
  error "eco: the router left $violations violations after the $mode repair"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log] > 0} {
  error "eco: antenna violations after the $mode repair"
}
filler_placement $::env(FILL_CELLS)
check_placement

# Report the repaired layout on its new wires
read_wires $spef
set hold_wns [lindex [corner_slack min fast] 0]
set setup_wns [lindex [corner_slack max slow] 0]
set added [expr {[logic_cells] - $before}]
puts [format "eco: %s after repair: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d cells added" \
  $mode $setup_wns $hold_wns $added]
report_stage_figures $stage
write_db $::env(RESULTS_DIR)/$stage.odb
