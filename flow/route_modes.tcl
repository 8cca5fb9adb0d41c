# Clock and slack figures by mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] route_figures.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the mode's constraints as they stand once the tree is built
# The wires are read before the constraints, so that the port budgets find
# the mean clock arrival, and again after them, because loads set later are
# timed wrongly until then.
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

report_stage_figures 6_$::env(LAYOUT_MODE)

# Split each fast clock's insertion at SS by root gate
# The plan gives the mux and root gate 80 ps, the trunk and unit trees 240 ps
# and leaves 30 ps of margin. A stage over its share is reported, and the
# limits below judge the whole.
set stages_report $::env(REPORTS_DIR)/6_$::env(LAYOUT_MODE)_stages.rpt
close [open $stages_report w]
foreach clock [lmap item [all_clocks] {get_name $item}] {
  if {$clock != "pclk"} {
    report_clock_stages $clock slow 80 240 $stages_report
  }
}

# Hold the fast clocks to the insertion and skew limits at SS
# pclk is slow and has no limit of its own. Skew is the spread of the late
# arrivals at the register and macro clock pins.
set failures 0
set checked 0
foreach clock [lmap item [all_clocks] {get_name $item}] {
  lassign [clock_sink_range $clock slow] earliest latest
  if {$clock == "pclk" || $earliest == ""} {
    continue
  }
  incr checked
  if {$latest > $::env(CLOCK_INSERTION_LIMIT) || $latest - $earliest > $::env(CLOCK_SKEW_LIMIT)} {
    puts [format "modes: FAIL %s reaches its sinks at %.1f to %.1f ps, limits %s ps insertion and %s ps skew" \
      $clock $earliest $latest $::env(CLOCK_INSERTION_LIMIT) $::env(CLOCK_SKEW_LIMIT)]
    incr failures
  }
}
if {$checked == 0} {
  error "modes: no fast clock reaches a sink"
}
if {$failures > 0} {
  error "modes: $failures clocks miss the insertion or skew limit"
}
puts "modes: every fast clock within $::env(CLOCK_INSERTION_LIMIT) ps insertion and $::env(CLOCK_SKEW_LIMIT) ps skew"
