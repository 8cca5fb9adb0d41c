# Scan chain reorder by clock leaf

set block [ord::get_db_block]
lassign $::env(SCAN_CHAINS) dsp_chains dac_chains pclk_chains
set chain_count [expr {$dsp_chains + $dac_chains + $pclk_chains}]
set first_stage {[./]stage1(\[|\$|$)}

# Return the SI pins and scan_out gate inputs that a net reaches, through
# buffers and inverters
proc reorder_chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin == "SI" && [string match SDFH* $master]) || ([string match scan_out_gate_* [$inst getName]] && $pin == "A")} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin == "A"} {
      set output [$inst findITerm Y]
      if {[$output getNet] != "NULL"} {
        lappend found {*}[reorder_chain_loads [$output getNet]]
      }
    }
  }
  return $found
}

# Follow a chain from its scan_in port and return its flops and end gate
proc reorder_trace {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next [reorder_chain_loads $net]
    if {[llength $next] != 1} {
      error "reorder: chain $chain forks or breaks after [llength $flops] flops"
    }
    set inst [[lindex $next 0] getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      return [list $flops $inst]
    }
    if {[llength $flops] > 100000} {
      error "reorder: chain $chain does not end"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net == "NULL"} {
      error "reorder: chain $chain stops at [$inst getName], whose QN is open"
    }
  }
}

# Return the centre of a cell, and the Manhattan distance between points
proc reorder_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order points {key x y} into a short path from one anchor to another: the
# nearest point first, then reversals of stretches while they shorten it
proc reorder_path {points start end} {
  set left $points
  set path {}
  set here $start
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $left {
      set distance [reorder_distance $here [lrange $point 1 2]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lindex $left $best]
    lappend path $point
    set here [lrange $point 1 2]
    set left [lreplace $left $best $best]
  }

  # Anchors at both ends stay put
  set nodes [concat [list [list {} {*}$start]] $path [list [list {} {*}$end]]]
  set count [llength $path]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set before [lrange [lindex $nodes [expr {$i - 1}]] 1 2]
      set first [lrange [lindex $nodes $i] 1 2]
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set last [lrange [lindex $nodes $j] 1 2]
        set after [lrange [lindex $nodes [expr {$j + 1}]] 1 2]
        set gain [expr {[reorder_distance $before $first] + [reorder_distance $last $after] \
          - [reorder_distance $before $last] - [reorder_distance $first $after]}]
        if {$gain > 0} {
          set nodes [concat [lrange $nodes 0 [expr {$i - 1}]] [lreverse [lrange $nodes $i $j]] \
            [lrange $nodes [expr {$j + 1}] end]]
          set first [lrange [lindex $nodes $i] 1 2]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap node [lrange $nodes 1 end-1] {lindex $node 0}]
}

# Move a pin to another net, lifting dont_touch on the cell and both nets
# for the move
proc reorder_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old == $net} {
    return
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old != "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}

# Remove a net that has lost its last load, and the buffers or inverters
# that fed only it
proc reorder_remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set driver [$net getFirstOutput]
  set removed 0
  set input "NULL"
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
  if {$input != "NULL"} {
    incr removed [reorder_remove_unloaded $input]
  }
  return $removed
}

# Count the leaf changes and the link length along a chain in um
proc reorder_figures {flops} {
  set changes 0
  set length 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set previous [lindex $flops [expr {$i - 1}]]
    set current [lindex $flops $i]
    if {[[$previous findITerm CLK] getNet] != [[$current findITerm CLK] getNet]} {
      incr changes
    }
    incr length [reorder_distance [reorder_center $previous] [reorder_center $current]]
  }
  return [list $changes [expr {$length / double($dbu)}]]
}

# Reorder every chain
set report_lines {}
set total_before 0
set total_after 0
set wire_before 0.0
set wire_after 0.0
set removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain [expr {$chain < $dsp_chains ? "dsp_clk" : ($chain < $dsp_chains + $dac_chains ? "dac_clk" : "pclk")}]
  lassign [reorder_trace $chain] flops gate
  lassign [reorder_figures $flops] changes_before length_before

  # Group the flops by the net on their clock pin
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set head_driver [$head_net getFirstOutput]
  if {$head_driver != "NULL"} {
    set start [reorder_center [$head_driver getInst]]
  } else {
    set box [[lindex [$head_net getBTerms] 0] getBBox]
    set start [list [$box xMin] [$box yMin]]
  }
  set end [reorder_center $gate]

  # Order the leaves between the chain ends, then the flops of each leaf
  # from where the last leaf ended towards the next one
  set centers {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [reorder_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centers [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set leaves [reorder_path $centers $start $end]
  set order {}
  set here $start
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    set members [dict get $groups [lindex $leaves $index]]
    if {$index + 1 < [llength $leaves]} {
      set target [lrange [lsearch -inline -index 0 $centers [lindex $leaves [expr {$index + 1}]]] 1 2]
    } else {
      set target $end
    }
    set points [lmap inst $members {list $inst {*}[reorder_center $inst]}]
    set sorted [reorder_path $points $here $target]
    lappend order {*}$sorted
    set here [reorder_center [lindex $sorted end]]
  }

  # Keep a synchronizer's first stage off the chain end
  if {[regexp $first_stage [[lindex $order end] getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![regexp $first_stage [[lindex $order $index] getName]]} {
        set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] \
          [list [lindex $order $index]]]
        break
      }
    }
  }
  if {[lsort $order] != [lsort $flops]} {
    error "reorder: chain $chain lost or gained flops"
  }

  # Rewire SI pins and the chain end
  # Every link becomes a plain QN to SI connection, so the chain inverts
  # once a flop, as the shift check expects from its length.
  set old_nets {}
  foreach inst $order {
    lappend old_nets [[[$inst findITerm SI] getNet] getName]
  }
  lappend old_nets [[[$gate findITerm A] getNet] getName]
  set net $head_net
  foreach inst $order {
    reorder_connect [$inst findITerm SI] $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $net
    }
  }
  reorder_connect [$gate findITerm A] $net

  # Remove the links left without a load. The old nets are looked up by
  # name, since removing one can take a net ahead of it.
  foreach name [lsort -unique $old_nets] {
    set old [$block findNet $name]
    if {$old != "NULL"} {
      incr removed [reorder_remove_unloaded $old]
    }
  }

  # Trace the new chain and compare
  lassign [reorder_trace $chain] traced traced_gate
  if {$traced != $order || $traced_gate != $gate} {
    error "reorder: chain $chain does not trace as reordered"
  }
  lassign [reorder_figures $order] changes_after length_after
  puts [format "reorder: chain %2d %-8s %5d flops on %3d leaves, leaf changes %4d -> %4d, links %7.1f -> %7.1f um" \
    $chain $domain [llength $order] [dict size $groups] $changes_before $changes_after $length_before $length_after]
  incr total_before $changes_before
  incr total_after $changes_after
  set wire_before [expr {$wire_before + $length_before}]
  set wire_after [expr {$wire_after + $length_after}]
  set first [string map {\\ {}} [[lindex $order 0] getName]]
  set last [string map {\\ {}} [[lindex $order end] getName]]
  lappend report_lines [format "chain %2d %-8s %5d flops  first %s  last %s" $chain $domain [llength $order] $first $last]
}

# Rewrite the chain report in the new order
set report [open $::env(SCAN_REPORT) w]
puts $report [join $report_lines \n]
close $report
puts [format "reorder: %d chains, leaf changes %d -> %d, links %.1f -> %.1f um, %d link buffers removed" \
  $chain_count $total_before $total_after $wire_before $wire_after $removed]
puts "reorder: chain report in $::env(SCAN_REPORT)"
