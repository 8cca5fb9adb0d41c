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

# Return the late arrival of a clock's rising edge at a pin, or an empty
# string where the clock does not reach it
proc pin_late_arrival {pin clock corner} {
  set head "($clock ^) r "
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# Return the sink pins under each root gate, found through the tree's
# buffers and inverters
proc root_gate_sinks {} {
  set sinks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_clkctl.u_gate_*.u_icg} [$inst getName]]} {
      continue
    }
    set queue [list [[$inst findITerm GCLK] getNet]]
    set pins {}
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] != "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output getIoType] == "OUTPUT" && [$output getNet] != "NULL"} {
              lappend queue [$output getNet]
            }
          }
        } else {
          lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    dict set sinks [$inst getName] $pins
  }
  if {[dict size $sinks] == 0} {
    error "stages: no root gate found"
  }
  return $sinks
}

# Report each root gate's part of a clock's insertion at one corner: port to
# gate output against the mux and gate share, and gate output to the sinks
# against the share of trunk and unit trees
proc report_clock_stages {clock corner gate_share tree_share file_name} {
  set report [open $file_name a]
  set over 0
  dict for {gate pins} [root_gate_sinks] {
    set gate_arrival [pin_late_arrival [sta::find_pin $gate/GCLK] $clock $corner]
    if {$gate_arrival == ""} {
      continue
    }
    set earliest ""
    set latest ""
    foreach name $pins {
      set late [pin_late_arrival [sta::find_pin $name] $clock $corner]
      if {$late == ""} {
        error "stages: $clock does not reach $name under $gate"
      }
      if {$earliest == "" || $late < $earliest} {
        set earliest $late
      }
      if {$latest == "" || $late > $latest} {
        set latest $late
      }
    }
    if {$latest == ""} {
      error "stages: $gate drives no sink"
    }
    set tree [expr {$latest - $gate_arrival}]
    set note ""
    if {$gate_arrival > $gate_share || $tree > $tree_share} {
      set note ", over its share"
      incr over
    }
    set line [format "stages: %s at %s, %s: port to gate %.1f ps (share %s), gate to sinks %.1f to %.1f ps (share %s), %d sinks%s" \
      $clock $corner $gate $gate_arrival $gate_share [expr {$earliest - $gate_arrival}] $tree $tree_share [llength $pins] $note]
    puts $line
    puts $report $line
  }
  close $report
  return $over
}
