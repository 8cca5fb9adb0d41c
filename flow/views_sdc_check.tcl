# Hand-off constraints in a session of their own

# Refuse constraints that source a file
set sdc_name [file tail $::env(VIEW_SDC_FILE)]
set stream [open $::env(VIEW_SDC_FILE)]
set text [read $stream]
close $stream
if {[regexp -line {^\s*source\M.*$} $text line]} {
  error "views_sdc: $sdc_name still sources a file: [string trim $line]"
}

# Read the kit and the routed netlist
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)

# Read the constraints and fail on any message, such as an object that
# matches nothing
with_output_to_variable messages { read_sdc $::env(VIEW_SDC_FILE) }
if {[string trim $messages] != ""} {
  puts $messages
  error "views_sdc: $sdc_name does not read cleanly"
}
puts "views_sdc: read $sdc_name without a message"

# Compare the setup findings with those of the mode's own constraints
# Ports without a delay must be the same ones, and no register may lack a
# clock. Endpoints and multiple clocks are left out, because the router and
# OpenROAD list them differently on the same constraints.
set_propagated_clock [all_clocks]
with_output_to_variable findings {
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
}
set found {}
set other {}
set direction ""
set heading ""
foreach line [split $findings "\n"] {
  if {[string trim $line] == ""} {
    continue
  }
  if {![string match " *" $line]} {
    set heading [string trim $line]
    set direction ""
    regexp {(input|output) ports missing} $heading -> direction
    continue
  }
  if {$direction != ""} {
    lappend found "$direction [string trim $line]"
  } else {
    lappend other "$heading [string trim $line]"
  }
}
set stream [open $::env(VIEW_OPEN_PORTS)]
set expected [split [string trim [read $stream]] "\n"]
close $stream
set failures 0
foreach port [lsort $found] {
  if {$port ni $expected} {
    puts "views_sdc: FAIL $port has no delay in $sdc_name"
    incr failures
  }
}
foreach port [lsort $expected] {
  if {$port ni $found} {
    puts "views_sdc: FAIL $port has a delay in $sdc_name and none in the mode's constraints"
    incr failures
  }
}
foreach finding $other {
  puts "views_sdc: FAIL $finding"
  incr failures
}
if {$failures > 0} {
  error "views_sdc: $failures setup findings in $sdc_name"
}
puts "views_sdc: $sdc_name leaves the same [llength $found] ports without a delay as the mode's constraints"
