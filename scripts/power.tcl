# Power of the final netlist

# Read the corner's libraries
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}

# Read the netlist and the functional constraints
read_verilog $::env(POWER_NETLIST)
link_design txeq
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Read the extracted wires
read_spef $::env(POWER_SPEF)
report_parasitic_annotation

# Read the simulated activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Report by group
report_power -digits 4
report_power -digits 6 -format json > $::env(POWER_REPORT)
