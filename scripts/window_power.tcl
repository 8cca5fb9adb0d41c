# Power of a layout in the workload window

# Read the corner's libraries
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}

# Read the layout: routed netlist with its SPEF, or placed DEF with estimated wires
if {[info exists ::env(POWER_DEF)]} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
  read_sdc $::env(POWER_SDC)
  source $::env(POWER_RC)
  estimate_parasitics -placement
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design txeq
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
  report_parasitic_annotation
}

# Read the window's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Report by group
report_power -digits 4
report_power -digits 6 -format json > $::env(POWER_REPORT)

# Write every instance with its power and kind
set scene [sta::cmd_scene]
set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tmaster\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set physical 0
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]

  # Skip taps and fill, which have no Liberty view
  set library_cell [get_lib_cells -quiet -of_objects $instance]
  if {$library_cell eq ""} {
    incr physical
    continue
  }
  set kind other
  foreach pin [get_pins -of_objects $instance -filter "direction==output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set kind clock
      break
    }
  }
  if {$kind ne "clock" && [get_property $library_cell is_sequential]} {
    set kind sequential
  }
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $table "[get_full_name $instance]\t$master\t$kind\t$internal\t$switching\t$leakage\t$total"
}
close $table
puts "window_power: $physical instances without a Liberty view"

# Measure each macro clock pin as the drop in its macro's power without the pin's activity
set table [open $::env(POWER_PINS) w]
puts $table "pin\tactivity_per_s\tduty\tsource\tpin_w"
foreach name $::env(POWER_MACRO_PINS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "window_power: no single pin $name"
  }
  set instance [get_cells -of_objects $pin]
  lassign [get_property $pin activity] activity duty source
  set with [lindex [sta::instance_power $instance $scene] 3]
  set_power_activity -pins $pin -activity 0 -duty 0
  set without [lindex [sta::instance_power $instance $scene] 3]
  unset_power_activity -pins $pin
  puts $table "$name\t$activity\t$duty\t$source\t[expr {$with - $without}]"
}
close $table
puts "window_power: wrote $::env(POWER_INSTANCES) and $::env(POWER_PINS)"
