# Model check in a wrapper

source [file join [file dirname [info script]] views_ports.tcl]
read_liberty $::env(VIEW_MODEL_FILE)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_WRAPPER_TOP)
source $::env(VIEW_WRAPPER_SDC)

# Start the port budgets at the flat block's reference registers
# The clocks stay ideal, so that their latency moves only the port budgets,
# and are propagated from the model's clock pins, where its arcs begin.
set latency [open $::env(VIEW_BUDGET_LATENCY)]
foreach line [split [string trim [read $latency]] \n] {
  lassign [split $line \t] clock reference early late
  set_clock_latency -min $early [get_clocks $clock]
  set_clock_latency -max $late [get_clocks $clock]
}
close $latency
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_propagated_clock [get_pins $::env(VIEW_INSTANCE)/[get_full_name $source]]
  }
}

# Record the model's port slacks
write_port_slacks $::env(VIEW_MODEL_SLACKS)
