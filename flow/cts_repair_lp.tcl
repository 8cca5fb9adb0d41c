# Clock tree completion and repair, release 3.2

source [file join [file dirname [info script]] route_figures.tcl]
set block [ord::get_db_block]

# Tell whether an instance is a buffer, root gate or mux of a clock tree
proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] || [regexp {_mux\.u_mux$} [$inst getName]]}]
}

# Return the net that a tree cell drives
proc tree_cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Return the nets of a tree from its root net down, each with a flag that
# tells whether it reaches a register or macro
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set next [tree_cell_output $inst]
        if {$next != "NULL" && ![dict exists $found [$next getName]]} {
          lappend queue $next
        }
      } else {
        set leaf 1
      }
    }
    dict set found [$net getName] $leaf
  }
  return $found
}

# Return the nets below a root net down to the next clock gates, each with a
# flag that tells whether it reaches a register or macro. A macro's gate must
# hang on a leaf of its unit's root gate, never behind a bank gate.
proc ungated_tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set leaf 1
      } elseif {[is_tree_cell $inst]} {
        set next [tree_cell_output $inst]
        if {$next != "NULL" && ![dict exists $found [$next getName]]} {
          lappend queue $next
        }
      } else {
        set leaf 1
      }
    }
    dict set found [$net getName] $leaf
  }
  return $found
}

# Return the rising clock arrival at a pin at SS, midway between early and late
proc pin_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "cts: no $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the name of the clock whose rising edge reaches a pin
proc pin_clock {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\S+) \^\) r } $text -> clock]} {
    error "cts: no clock reaches [get_full_name $pin]"
  }
  return $clock
}

# Return the arrivals at the register and macro clock pins below a net
proc sink_arrivals {net clock} {
  set block [ord::get_db_block]
  set arrivals {}
  dict for {name leaf} [tree_nets $net] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && ![is_tree_cell [$iterm getInst]]} {
        lappend arrivals [pin_arrival [get_pins [$iterm getName]] $clock]
      }
    }
  }
  return $arrivals
}

# Return the mean arrival at the sinks below a net
proc mean_sink_arrival {net clock} {
  set arrivals [sink_arrivals $net $clock]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Return the middle of the earliest and latest arrival at the sinks below a
# net, which is what the trees are balanced on, since their own spreads differ
proc middle_sink_arrival {net clock} {
  set arrivals [sink_arrivals $net $clock]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# Put one delay buffer behind a driver pin or ahead of a load pin
proc insert_delay {iterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {[$iterm isOutputSignal]} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $old
  } else {
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
  }
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Add delay buffers at a pin until a measure reaches its target, stopping
# once the gap is under half a buffer delay
proc delay_until {iterm prefix measure target} {
  set step 0.0
  for {set count 0} {$count < 20} {incr count} {
    set value [eval $measure]
    set missing [expr {$target - $value}]
    if {$missing < 5.0 || $missing < $step / 2.0} {
      break
    }
    insert_delay $iterm ${prefix}_$count
    set step [expr {[eval $measure] - $value}]
  }
  puts [format "cts: %d delay buffers at %s, %.1f ps against %.1f ps" $count [$iterm getName] [eval $measure] $target]
}

# Buffer the ports that scan stitching left bare
# The chains and the scan_en tree were joined to their ports after the flow
# had buffered the ports, so these nets reach logic straight from the pin.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {dsp_clk dac_clk pclk scan_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  # Keep the port on its own net, which carries the port's name, and move the
  # cells to a new inner net. Left the other way round, the netlist holds an
  # inner net named like the port, and a netlist reader joins the two.
  set name [string map {[ _ ] {}} [$bterm getName]]_port
  set buffer [odb::dbInst_create $block $port_master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $cell setDoNotTouch $held
  }
  if {[$bterm getIoType] == "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
detailed_placement
puts "cts: buffered $buffered bare ports"

# Put every clock-path cell on SLVT
# This takes in the port buffers, which the floorplan added before the tree
# existed. The scan_clk port buffer alone drives the three muxes, up to
# 120 um apart, so it is also made stronger, whatever flavor placement has
# already given it.
set port_buffers {}
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    lappend port_buffers [[$iterm getInst] getName]
  }
}
set swapped 0
foreach port {dsp_clk dac_clk pclk scan_clk} {
  dict for {name leaf} [tree_nets [[$block findBTerm $port] getNet]] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isOutputSignal]} {
        continue
      }
      if {[lsearch -exact $port_buffers [$inst getName]] >= 0} {
        set target BUFx12f_ASAP7_75t_SL
      } elseif {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        set target ${stem}SL
      } else {
        continue
      }
      if {$target == $master} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $target]
      incr swapped
    }
  }
}
puts "cts: $swapped clock-path cells moved to SLVT or sized up"

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each macro clock gate on the register tree
# A macro clock gate gets a buffer of its own beside its clock pin. The buffer is fed
# from the net above the nearest leaf buffer, or from a net higher up where
# that brings the macro closer to the mean arrival of its gate's registers.
# The tree builder would otherwise clock the macros apart from the registers,
# and the leaf nets do not reach some macros closer than 45 um.
# Keep roots and pin lists apart: a nested dict lappend would add a second
# pins key, and only the last pin of each macro would be hung again.
set macro_roots [dict create]
set macro_pins [dict create]
foreach item $::macro_clock_pins {
  lassign $item inst_name pin root_name
  dict set macro_roots $inst_name $root_name
  dict lappend macro_pins $inst_name $pin
}
set dbu [$block getDbUnitsPerMicron]
set gate_means [dict create]
set index 0
dict for {inst_name root_name} $macro_roots {
  set inst [$block findInst $inst_name]
  set root [$block findNet $root_name]
  set pins [dict get $macro_pins $inst_name]

  # Move the gate beside the macro clock pin that it drives
  # Placement puts the gate between its enable flop and the macro, and a
  # one-strength gate on a long wire put the macro pin 120 ps behind its
  # registers. The enable takes the long wire instead, since it has the
  # whole cycle.
  set macro_pin "NULL"
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin == "NULL"} {
    error "cts: $inst_name drives no macro clock pin"
  }
  set box [$macro_pin getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  detailed_placement
  set pin_x 0
  set pin_y 0
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]

  # Find the nearest leaf buffer of the unit's root gate
  set nearest "NULL"
  set nearest_distance 0
  dict for {name leaf} [ungated_tree_nets $root] {
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    if {!$leaf || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest == "NULL" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest == "NULL"} {
    error "cts: no leaf buffer under [$root getName] for $inst_name"
  }

  # List the nets above that buffer, up to the gate output
  set candidates {}
  set cell $nearest
  while {[is_tree_cell $cell] && ![regexp {^ICG} [[$cell getMaster] getName]]} {
    set input [[$cell findITerm A] getNet]
    lappend candidates $input
    if {$input == $root} {
      break
    }
    set cell [[$input getFirstOutput] getInst]
  }

  # Hang the gate itself on the tree, in the place of a leaf buffer
  # The macro clock pin loads 25 fF, which a one-strength gate drives 80 ps
  # late at SS, so the gate takes the strength of a leaf buffer.
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  set buffer $inst
  set net [[$inst findITerm GCLK] getNet]
  [$inst findITerm CLK] connect [lindex $candidates 0]
  detailed_placement
  estimate_parasitics -placement
  set clock_name [pin_clock [get_pins [$inst getName]/[lindex $pins 0]]]
  if {![dict exists $gate_means [$root getName]]} {
    dict set gate_means [$root getName] [mean_sink_arrival $root $clock_name]
  }
  set target [dict get $gate_means [$root getName]]

  # Feed it from the candidate net that comes closest to the target. A net
  # high in the tree also slows the registers below it, so their shift
  # counts against the candidate too.
  set best "NULL"
  set best_gap 0
  foreach candidate $candidates {
    [$buffer findITerm CLK] disconnect
    [$buffer findITerm CLK] connect $candidate
    estimate_parasitics -placement
    set mean [mean_sink_arrival $root $clock_name]
    set arrival [pin_arrival [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]] $clock_name]
    set gap [expr {abs($arrival - $mean) + abs($mean - $target)}]
    if {$best == "NULL" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  [$buffer findITerm CLK] disconnect
  [$buffer findITerm CLK] connect $best
  puts [format "cts: %s on %s from %s, %.1f ps off its registers' mean, leaf buffer %.1f um away" $inst_name \
    [$net getName] [$best getName] $best_gap [expr {$nearest_distance / double($dbu)}]]
  incr index
}
global_connect
estimate_parasitics -placement

# Check that every detached macro clock pin is driven again
set loose {}
foreach item $::macro_clock_pins {
  lassign $item inst_name pin
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
    lappend loose $inst_name/$pin
  }
}
if {[llength $loose] > 0} {
  error "cts: [llength $loose] macro clock pins left without a driver: [join $loose {, }]"
}
puts "cts: all [llength $::macro_clock_pins] macro clock pins hung on the register tree"

# Put the root gates right after their mux
# The tree builder balanced the smaller units with buffers ahead of their
# root gates. The clock plan allows only the mux and the gate before a tree,
# so the gates are joined to the mux output again, the buffers are removed,
# and the delay is put back behind the gates below.
foreach mux {u_dsp_mux u_dac_mux} {
  set mux_net [[[$block findInst u_clkctl.$mux.u_mux] findITerm Y] getNet]
  set between {}
  set queue [list $mux_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        if {$net != $mux_net} {
          $iterm disconnect
          $iterm connect $mux_net
        }
      } elseif {[is_tree_cell $inst]} {
        set next [tree_cell_output $inst]
        lappend between [$next getName]
        lappend queue $next
      }
    }
  }
  set removed 0
  foreach name [lreverse $between] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [[$net getFirstOutput] getInst]
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "cts: root gates of $mux on the mux output, $removed buffers removed"
}
estimate_parasitics -placement

# Delay the faster unit trees to the slowest one behind the dsp_clk gates
set gates {}
set slowest 0.0
foreach iterm [[[[$block findInst u_clkctl.u_dsp_mux.u_mux] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
    set output [[$iterm getInst] findITerm GCLK]
    lappend gates $output
    set slowest [expr {max($slowest, [middle_sink_arrival [$output getNet] dsp_clk])}]
  }
}
foreach output $gates {
  set measure [list middle_sink_arrival [$output getNet] dsp_clk]
  delay_until $output [[$output getInst] getName]_delay $measure $slowest
}

# Delay the dac_clk and pclk trees to the dsp_clk tree
# In shift mode scan_clk reaches every register through the three muxes, so
# the trees below the muxes must be about equally long. The buffers go behind
# the dac_clk root gate, which keeps the gate's enable timing, and behind the
# pclk mux.
set dsp_mux [$block findInst u_clkctl.u_dsp_mux.u_mux]
set dsp_mux_net [[$dsp_mux findITerm Y] getNet]
set target [expr {[middle_sink_arrival $dsp_mux_net dsp_clk] - [pin_arrival [get_pins u_clkctl.u_dsp_mux.u_mux/Y] dsp_clk]}]
puts [format "cts: dsp_clk registers %.1f ps below the mux" $target]
foreach {clock mux root pin} {dac_clk u_dac_mux u_gate_dac.u_icg GCLK pclk u_pclk_mux u_pclk_mux.u_mux Y} {
  set mux_net [[[$block findInst u_clkctl.$mux.u_mux] findITerm Y] getNet]
  set measure [list expr "\[middle_sink_arrival $mux_net $clock\] - \[pin_arrival \[get_pins u_clkctl.$mux.u_mux/Y\] $clock\]"]
  delay_until [[$block findInst u_clkctl.$root] findITerm $pin] ${clock}_delay $measure $target
}

# Delay each controller's own branch to the registers behind its mux
# The controllers are clocked from the port ahead of the mux, so the tree
# builder balanced them against the trees as they were before the delays.
foreach {clock mux} {dsp_clk u_dsp_mux dac_clk u_dac_mux} {
  set port_net [[$block findBTerm $clock] getNet]
  set mux_net [[[$block findInst u_clkctl.$mux.u_mux] findITerm Y] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set branch [[[$iterm getInst] findITerm Y] getNet]
      set measure [list middle_sink_arrival $branch $clock]
      delay_until $iterm ${clock}_control_delay $measure [middle_sink_arrival $mux_net $clock]
    }
  }
}

# Give the trunk nets a wide, double-spacing rule
# M6 and M7 take only the widths 0.032, 0.16, 0.288 um and up, so double
# width (0.064 um) is not legal there. The router wrote such wires at the
# least width, without the rule's spacing, so the next width up is used.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 *2}
set trunk_count 0
foreach port {dsp_clk dac_clk pclk scan_clk} {
  dict for {name leaf} [tree_nets [[$block findBTerm $port] getNet]] {
    if {!$leaf} {
      assign_ndr -ndr clock_trunk -net $name
      incr trunk_count
    }
  }
}
puts "cts: clock_trunk rule on $trunk_count nets"

# Read the constraints once more for the final tree
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

# Reorder the scan chains by clock leaf where the settings ask for it, so
# that fewer chain links cross between leaves and need hold buffers
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# Repair setup and hold on the built tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_figures 4_cts
