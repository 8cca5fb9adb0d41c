# Stage figures

# Return the worst slack and the total negative slack of one corner, in ps
proc corner_slack {delay corner} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $corner -format end -group_path_count 100000 -slack_max 0
  set violated [sta::redirect_string_end]
  set total 0.0
  foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \(VIOLATED\)$} $violated] {
    set total [expr {$total + $slack}]
  }
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1
  set worst_paths [sta::redirect_string_end]
  set worst {}
  foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $worst_paths] {
    lappend worst $slack
  }
  if {[llength $worst] == 0} {
    error "figures: no $delay paths at $corner"
  }
  return [list [tcl::mathfunc::min {*}$worst] $total]
}

# Return the earliest and latest rising clock arrival at the sinks of each
# clock, derates included, from report_clock_latency
proc clock_latency_range {corner} {
  sta::redirect_string_begin
  report_clock_latency -scenes $corner -digits 1
  set text [sta::redirect_string_end]
  set ranges [dict create]
  set clock ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {$clock != "" && ![dict exists $ranges $clock] && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      dict set ranges $clock [list $early $late]
    }
  }
  return $ranges
}

# Return the earliest and latest late arrival of a clock's rising edge at
# its register and macro clock pins. Clock gates are left out, since they
# are no sinks of the tree.
proc clock_sink_range {clock corner} {
  set head "($clock ^) r "
  set earliest ""
  set latest ""
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[regexp {^ICG} [get_property [$pin instance] ref_name]]} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    if {$earliest == "" || $late < $earliest} {
      set earliest $late
    }
    if {$latest == "" || $late > $latest} {
      set latest $late
    }
  }
  return [list $earliest $latest]
}

# Write the figures of a stage: slack, clock latency and skew, cells
proc report_stage_figures {stage} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "CORE" || [$master isFiller]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  lassign [corner_slack max slow] setup_wns setup_tns
  lassign [corner_slack min fast] hold_wns hold_tns

  set file_name $::env(REPORTS_DIR)/${stage}_figures.rpt
  set report [open $file_name w]
  puts $report [format "stage %s: %d cells, %d SLVT (%.1f%%)" $stage $cells $slvt [expr {100.0 * $slvt / $cells}]]
  puts $report [format "setup at slow: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
  puts $report [format "hold at fast: WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
  foreach corner {slow fast} {
    foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
      lassign [clock_sink_range $clock $corner] earliest latest
      if {$earliest == ""} {
        continue
      }
      lassign [dict get [clock_latency_range $corner] $clock] early late
      puts $report [format "%s at %s: insertion %.1f ps, skew %.1f ps (late arrivals %.1f to %.1f ps, derated early to late %.1f to %.1f ps)" \
        $clock $corner $latest [expr {$latest - $earliest}] $earliest $latest $early $late]
    }
  }
  close $report
  puts "figures: [join [split [exec cat $file_name] \n] {; }]"

  # Add the clock reports at both corners and the worst paths
  sta::redirect_file_append_begin $file_name
  foreach corner {slow fast} {
    puts "\nclock latency at $corner"
    report_clock_latency -scenes $corner -digits 1
    puts "\nsetup skew at $corner"
    report_clock_skew -scenes $corner -digits 1
    puts "\nhold skew at $corner"
    report_clock_skew -hold -scenes $corner -digits 1
  }
  puts "\nworst setup paths at slow"
  report_checks -path_delay max -scenes slow -format end -group_path_count 5
  puts "\nworst hold paths at fast"
  report_checks -path_delay min -scenes fast -format end -group_path_count 5
  sta::redirect_file_end
  puts "figures: report in $file_name"
}
