# Port slacks of one mode under one set of constraints

# Read the kit's Liberty at SS, with the clock gates mended
# OpenSTA drops a gate's rising clock arc once case analysis makes the
# condition of its falling arc true, so registers behind a gate that is held
# open go unclocked. The condition is dropped from a copy of the library.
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

# Read the final layout and its wires
# The layout is read from its DEF, because OpenROAD cannot read the
# router's database.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# Constrain as sign-off does
# Each set of constraints needs a session of its own, because OpenROAD
# crashes on a second layout after ord::clear. The wires are read again
# after the constraints for the loads set there.
set ::clock_tree_built 1
source $::env(VIEW_TIMED_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(VIEW_SPEF)

# Skip the clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Write the worst setup and hold slack of every data port in ps, - where
# no constrained path starts or ends there
# The slack is read at the port, which holds the worst of every path through
# it, because listing the paths from an unused port took hours in capture
# mode. A port held by case analysis, or whose cone holds no endpoint, still
# shows a finite slack there, so it is marked untimed first.
set table [open $::env(VIEW_PORT_SLACKS) w]
puts $table [join {port direction setup hold} \t]
set timed 0
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  set named [lsort -dictionary -index 0 [lmap port $ports {list [get_full_name $port] $port}]]
  foreach {name port} [concat {*}$named] {
    if {$name in $clock_ports} {
      continue
    }
    set line [list $name $direction]
    if {$direction == "input"} {
      set cone [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
      set cone [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    set held [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {$held || [llength $cone] == 0 || abs($slack) > 1e6} {
        lappend line -
      } else {
        lappend line [format %.3f $slack]
      }
    }
    puts $table [join $line \t]
    if {[lrange $line 2 end] != {- -}} {
      incr timed
    }
  }
}
close $table
puts "views_sdc_compare: $timed timed ports under [file tail $::env(VIEW_TIMED_SDC)] in $::env(VIEW_PORT_SLACKS)"
