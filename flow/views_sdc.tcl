# Clock arrivals behind the port budgets of one mode

source $::env(SCRIPTS_DIR)/util.tcl

# Read the kit's Liberty at SS, with the clock gates mended
# The arrivals are measured in OpenROAD, the sign-off timer, because the
# router finds other clock arrivals and picks other registers on the same
# layout. OpenSTA drops a gate's rising clock arc once case analysis makes
# the condition of its falling arc true, so registers behind a gate that is
# held open go unclocked. The condition is dropped from a copy of the library.
set liberty_dir $::env(VIEW_LIBERTY_DIR)
file mkdir $liberty_dir
foreach lib $::env(LIB_FILES) {
  set stream [open $lib]
  if {[file extension $lib] == ".gz"} {
    zlib push gunzip $stream
  }
  set text [read $stream]
  close $stream
  set gate_condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {[regsub -all $gate_condition $text {\1} text] > 0} {
    set lib [file join $liberty_dir [file rootname [file tail $lib]].lib]
    set stream [open $lib.[pid] w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $lib.[pid] $lib
  }
  read_liberty $lib
}

# Read the final layout from its DEF, because OpenROAD cannot read the
# router's database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Read the mode's constraints as signed off
# The wires are read before the constraints, so that the port budgets find
# the mean clock arrival, and again after them for the loads set there.
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
source $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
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
