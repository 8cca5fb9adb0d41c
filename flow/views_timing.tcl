# Timing model of one mode at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] views_ports.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints as signed off, less the input drivers
# The wires are read before the constraints, so that the port budgets find
# the mean clock arrival, and again after them for the loads set there.
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the model
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_MODEL_FILE)
puts "views: wrote $::env(VIEW_MODEL_FILE)"

# Record the flat block's port slacks
write_port_slacks $::env(VIEW_FLAT_SLACKS)

# Record each clock's arrival at the register that its port budgets follow
# The model check adds these arrivals to the port budgets, because the
# model's arcs start at its clock pins. The register is read back from the
# written constraints, since asking again after the derates picks another.
set written [file rootname $::env(VIEW_BUDGET_LATENCY)].sdc
write_sdc $written
set stream [open $written]
set text [read $stream]
close $stream
set references [dict create]
foreach {match clock pin} [regexp -all -inline -line \
  {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict lappend references $clock $pin
}

set latency [open $::env(VIEW_BUDGET_LATENCY) w]
dict for {clock pins} $references {
  set pins [lsort -unique $pins]
  if {[llength $pins] != 1} {
    error "views: the budgets of $clock follow [llength $pins] registers"
  }
  sta::redirect_string_begin
  report_arrival -digits 3 [sta::find_pin [lindex $pins 0]]
  set text [sta::redirect_string_end]
  if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock] $text -> early late]} {
    error "views: no rising arrival of $clock at [lindex $pins 0]"
  }
  puts $latency [join [list $clock [lindex $pins 0] $early $late] \t]
  puts [format "views: %s budgets follow %s, %.3f to %.3f ps" $clock [lindex $pins 0] $early $late]
}
close $latency
