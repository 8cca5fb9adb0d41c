# ECO placement on fillers

# Each new cell goes on a run of fillers, of exactly its width where one lies
# within 4 um of the best place. Only fillers give way, so every released
# cell keeps its place, and the cell takes the run's row and orientation.
# New fillers close the gaps that are left.

# Index the fillers by row, west to east
proc index_fillers {} {
  set block [ord::get_db_block]
  set ::leftover_cost [expr {4 * [$block getDbUnitsPerMicron]}]
  set ::fillers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend ::fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  foreach row [dict keys $::fillers] {
    dict set ::fillers $row [lsort -integer -index 0 [dict get $::fillers $row]]
  }
  set ::filler_rows [lsort -integer [dict keys $::fillers]]
  set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::removed_fillers {}
}

proc place_on_fillers {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  set window [expr {40 * $::row_height}]
  foreach row $::filler_rows {
    set dy [expr {abs($row + $::row_height / 2 - $y)}]
    if {$dy > $window} {
      continue
    }
    set items [dict get $::fillers $row]
    set count [llength $items]
    for {set start 0} {$start < $count} {incr start} {
      set left [lindex $items $start 0]
      if {abs($left - $x) > 2 * $window} {
        continue
      }
      set right $left
      set end $start
      while {$end < $count && [lindex $items $end 0] == $right && $right - $left < $width} {
        set right [lindex $items $end 1]
        incr end
      }
      if {$right - $left < $width} {
        continue
      }
      set cost [expr {abs($left + $width / 2 - $x) + $dy + ($right - $left > $width ? $::leftover_cost : 0)}]
      if {$best_cost == {} || $cost < $best_cost} {
        set best [list $row $start $end $left]
        set best_cost $cost
      }
    }
  }
  if {$best == {}} {
    error "eco: no run of fillers fits [$inst getName] near $x $y"
  }
  lassign $best row start end left
  set items [dict get $::fillers $row]
  set orient [[lindex $items $start 2] getOrient]
  foreach item [lrange $items $start [expr {$end - 1}]] {
    set filler [lindex $item 2]
    lappend ::removed_fillers [list [string map {\\ {}} [$filler getName]] [[$filler getMaster] getName]]
    odb::dbInst_destroy $filler
  }
  dict set ::fillers $row [lreplace $items $start [expr {$end - 1}]]
  $inst setOrient $orient
  $inst setLocation $left $row
  $inst setPlacementStatus PLACED
}

# Return the middle of the placed cells on an instance's signal nets
proc connected_middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer == $inst || ![$peer isPlaced]} {
        continue
      }
      set box [$peer getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$xs == {}} {
    return {}
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Place cells at the middle of what they connect to, those next to placed
# cells first
proc place_connected {cells} {
  set pending $cells
  while {[llength $pending] > 0} {
    set waiting {}
    foreach inst $pending {
      set middle [connected_middle $inst]
      if {$middle == {}} {
        lappend waiting $inst
        continue
      }
      place_on_fillers $inst {*}$middle
    }
    if {[llength $waiting] == [llength $pending]} {
      error "eco: [llength $waiting] new cells connect to nothing placed"
    }
    set pending $waiting
  }
}

# Close the gaps with new fillers, and return them
proc refill {prefix} {
  filler_placement -prefix $prefix $::env(FILL_CELLS)
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}
