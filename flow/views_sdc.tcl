# Clock arrivals behind the port budgets of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

# Read the mode's constraints as signed off
# The wires are read before the constraints, so that the port budgets find
# the mean clock arrival, and again after them for the loads set there.
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
source $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Find the register that each clock's port budgets follow
# It is read back from the written constraints, because the budgets chose it
# before the derates were set, and asking again now picks another.
set written [file rootname $::env(VIEW_ARRIVALS)]_written.sdc
write_sdc $written
set stream [open $written]
set text [read $stream]
close $stream
set references [dict create]
foreach {match clock pin} [regexp -all -inline -line \
  {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict lappend references $clock $pin
}
if {[dict size $references] == 0} {
  error "views_sdc: no port budget follows a register in $::env(VIEW_MODE_SDC)"
}

# Record the early and late arrival of each clock at its register
# These are the arrivals that the timer adds to the budgets, derates included,
# counted from the clock's rising edge at its port.
set arrivals [open $::env(VIEW_ARRIVALS) w]
dict for {clock pins} $references {
  set pins [lsort -unique $pins]
  if {[llength $pins] != 1} {
    error "views_sdc: the budgets of $clock follow [llength $pins] registers"
  }
  set pin [lindex $pins 0]
  sta::redirect_string_begin
  report_arrival -digits 3 [sta::find_pin $pin]
  set report [sta::redirect_string_end]
  if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock] $report -> early late]} {
    error "views_sdc: no rising arrival of $clock at $pin"
  }
  set edge [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
  set early [expr {$early - $edge}]
  set late [expr {$late - $edge}]
  puts $arrivals [join [list $clock $pin $early $late] \t]
  puts [format "views_sdc: %s budgets follow %s, %.3f ps early and %.3f ps late" $clock $pin $early $late]
}
close $arrivals

# List the ports that the mode's constraints leave without a delay
# The hand-off check expects exactly these ports to stay open.
with_output_to_variable findings { check_setup -verbose -no_input_delay -no_output_delay }
set open_ports [open $::env(VIEW_OPEN_PORTS) w]
set direction ""
foreach line [split $findings "\n"] {
  if {[regexp {(input|output) ports missing} $line -> direction]} {
    continue
  }
  if {$direction != "" && [string match " *" $line] && [string trim $line] != ""} {
    puts $open_ports "$direction [string trim $line]"
  }
}
close $open_ports
puts "views_sdc: ports without a delay listed in $::env(VIEW_OPEN_PORTS)"
