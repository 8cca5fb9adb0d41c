# Slack of the ECO's endpoints and of the reset bound, with estimated wires

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the mode's constraints, with the port budgets that follow the built tree
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Worst setup and hold slack at each endpoint of interest, from every start
# and from the reset ports alone
set endpoints [split [string trim $::env(ECO_ENDPOINTS)] " "]
set output [open $::env(ECO_TIMING) w]
puts $output "mode\tendpoint\tsetup_ps\thold_ps\treset_setup_ps\tstarts"
foreach name $endpoints {
  set pattern "u_regs.u_regs_apb.[string map {[ \\[ ] \\]} $name]\$*"
  set pin [get_pins -of_objects [get_cells $pattern] -filter "name == D"]
  if {[llength $pin] != 1} {
    error "eco_spare_timing: no single D pin for $name"
  }
  set setup [find_timing_paths -to $pin -path_delay max]
  set hold [find_timing_paths -to $pin -path_delay min]
  set reset [find_timing_paths -from [get_ports {dsp_rst_n dac_rst_n apb_presetn}] -to $pin -path_delay max]
  set setup_slack [expr {[llength $setup] ? [format %.1f [get_property [lindex $setup 0] slack]] : "-"}]
  set hold_slack [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "-"}]
  set reset_slack [expr {[llength $reset] ? [format %.1f [get_property [lindex $reset 0] slack]] : "-"}]
  set starts {}
  foreach path [list [lindex $setup 0] [lindex $hold 0]] {
    lappend starts [expr {$path eq "" ? "-" : [get_full_name [get_property $path startpoint]]}]
  }
  puts $output "$::env(LAYOUT_MODE)\t$name\t$setup_slack\t$hold_slack\t$reset_slack\t[join $starts ,]"
}

# The worst reset-bound path, and the worst slack of the whole design
set worst ""
foreach path [find_timing_paths -from [get_ports {dsp_rst_n dac_rst_n apb_presetn}] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
puts $output "$::env(LAYOUT_MODE)\treset_bound\t[format %.1f [get_property $worst slack]]\t-\t-\t[get_full_name [get_property $worst endpoint]]"
puts $output "$::env(LAYOUT_MODE)\tworst_setup\t[format %.1f [sta::worst_slack -max]]\t-\t-\t-"
puts $output "$::env(LAYOUT_MODE)\tworst_hold\t-\t[format %.1f [sta::worst_slack -min]]\t-\t-"

# Pins over their slew limit
puts $output "$::env(LAYOUT_MODE)\tslew_violations\t[sta::max_slew_violation_count]\t-\t-\t-"
close $output
report_checks -from [get_ports {dsp_rst_n dac_rst_n apb_presetn}] -path_delay max -format full_clock_expanded
puts "eco_spare_timing: $::env(LAYOUT_MODE) written to $::env(ECO_TIMING)"
