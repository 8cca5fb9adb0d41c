# Placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/3_check.rpt
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "check: FAIL $message"
}

# Find endpoints that no constraint reaches
# check_setup also lists an endpoint whose only path starts at a port bounded
# by set_max_delay (the scan inputs), so each listed pin is timed alone and
# counts only when no bound reaches it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_text [sta::redirect_string_end]
set listed [regexp -all -inline -line {^\s+\S+/\S+$} $setup_text]
set unconstrained 0
foreach pin $listed {
  set pin [string trim $pin]
  sta::redirect_string_begin
  report_checks -to [get_pins $pin] -format end
  set path_text [sta::redirect_string_end]
  if {![regexp {\((MET|VIOLATED)\)} $path_text]} {
    incr unconstrained
    fail "endpoint $pin has no constraint"
  }
}
set other [regsub -all -line {^\s+\S+/\S+$} $setup_text ""]
if {[regexp {\S} [regsub -all -line {^.*(unconstrained endpoints|Warning: There).*$} $other ""]]} {
  fail "timing setup is incomplete:\n$setup_text"
}
puts "check: [llength $listed] endpoints listed by check_setup, $unconstrained without any bound"

# Find object queries in the constraints that match nothing
set sdc [open $::env(SDC_FILE)]
set sdc_text [read $sdc]
close $sdc
set queries 0
foreach {query command arguments} [regexp -all -inline \
    {\[(get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells)\s+([^\[\]]*)\]} $sdc_text] {
  if {[string match "*-of_objects*" $arguments]} {
    continue
  }
  set flags {}
  set patterns {}
  foreach word $arguments {
    if {[string index $word 0] == "-"} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    incr queries
    if {[llength [$command -quiet {*}$flags $pattern]] == 0} {
      fail "$command $pattern in [file tail $::env(SDC_FILE)] matches nothing"
    }
  }
}
puts "check: $queries object queries in the constraints"

# Hold every macro to a legal place: placed, inside the core, on the
# manufacturing grid, turned only so that its M4 rails stay horizontal, and
# clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name is not inside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax1 ay1 ax2 ay2
    lassign $second name_b bx1 by1 bx2 by2
    if {[string compare $name_a $name_b] < 0 && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      fail "macros $name_a and $name_b overlap"
    }
  }
}
puts "check: [llength $macros] macros"

# Find supply pins without a supply net, then check each grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins in all are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
    fail "grid $net is not connected: $connected"
  }
}

# Sum up the area as the sign-off check does: cells, taps and macros over the core
set cell_area 0
set macro_area 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] == "CORE"} {
      incr cell_count
      if {[string match *_SL [$master getName]]} {
        incr slvt_count
      }
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Estimate routing congestion with a quick global route
source $::env(FASTROUTE_TCL)
set congestion_file $::env(REPORTS_DIR)/3_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
set congested 0
if {[file exists $congestion_file]} {
  set congestion [open $congestion_file]
  set congested [llength [regexp -all -inline -line {^violation} [read $congestion]]]
  close $congestion
}

# Report slack at the slow corner and the worst paths
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set report [open $report_file w]
puts $report [format "core %.3f x %.3f um, %d cells, %d SLVT (%.1f%%)" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
puts $report [format "utilization %.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $cell_area $macro_area $core_area]
puts $report "congested global-route cells: $congested"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [expr {min($wns, 0) * 1e12}] [expr {$tns * 1e12}]]
close $report
sta::redirect_file_append_begin $report_file
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 2 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
puts "check: report in $report_file"
puts [exec head -4 $report_file]

if {[llength $failures] > 0} {
  error "check: [llength $failures] placement checks failed"
}
puts "check: placement checks passed"
