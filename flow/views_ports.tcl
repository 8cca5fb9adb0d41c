# Port slacks for the model check

# Port groups compared between the flat block and its model
set view_port_groups {
  s_axis_tdata from {s_axis_tdata[*]}
  apb_pwdata from {apb_pwdata[*]}
  dac to {dac_i[*] dac_q[*] dac_valid}
  apb_prdata to {apb_prdata[*]}
  resets from {dsp_rst_n dac_rst_n apb_presetn}
  scan_in from {scan_in[*]}
}

# Write the setup and hold slack of each port's worst path, and the clock
# reconvergence credit on it, in ps. A port can have a worst path in more
# than one path group, so every reported path is read.
proc write_port_slacks {file_name} {
  set out [open $file_name w]
  set count 0
  foreach {group direction patterns} $::view_port_groups {
    set names [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
    if {[llength $names] == 0} {
      error "ports: no port matches $patterns"
    }
    foreach name $names {
      foreach {delay check} {max setup min hold} {
        sta::redirect_string_begin
        report_checks -path_delay $delay -$direction [get_ports $name] -digits 3
        set text [sta::redirect_string_end]
        set worst ""
        foreach path [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
          if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> slack]} {
            error "ports: no slack in a $check path of $name"
          }
          set credit 0.0
          if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $path -> value]} {
            set credit [expr {$check == "setup" ? $value : -$value}]
          }
          if {$worst == "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $credit]
          }
        }
        if {$worst != ""} {
          puts $out [join [list $group $name $check {*}$worst] \t]
          incr count
        }
      }
    }
  }
  close $out
  if {$count == 0} {
    error "ports: no compared port has a timed path"
  }
  puts "ports: $count port slacks in $file_name"
}
