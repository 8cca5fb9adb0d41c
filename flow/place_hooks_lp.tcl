# Global placement hooks, release 3.2

source [file join [file dirname [info script]] place_hooks.tcl]

# Clock the spare flops ahead of the bank gates
# The spare clusters take their clock from a nearby flop, which may sit
# behind a bank gate. A spare must run whenever its unit runs, so it takes
# the gate's own clock instead.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_} [$inst getName]] || [$inst findITerm CLK] == "NULL"} {
    continue
  }
  set clock [$inst findITerm CLK]
  set driver [[$clock getNet] getFirstOutput]
  if {$driver == "NULL"} {
    continue
  }
  set gate [$driver getInst]
  if {![regexp {^ICG} [[$gate getMaster] getName]] || [regexp {^u_clkctl\.} [$gate getName]]} {
    continue
  }
  $clock disconnect
  $clock connect [[$gate findITerm CLK] getNet]
  incr moved
}
puts "gates: $moved spare flops clocked ahead of their bank gate"

# Join the new clock gates' SE pins to the scan_en tree
# Synthesis ties SE low on the macro and bank gates. Each takes the output
# of its nearest scan_en leaf buffer instead, so that shift opens every gate
# and capture runs the functional enables. The root gates of the clock
# controllers keep their own test enables.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_leaf_[0-9]+$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend leaves [list [[$inst findITerm Y] getNet] $x $y]
  }
}
if {[llength $leaves] == 0} {
  error "gates: no scan_en leaf buffer"
}
set joined 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]] || [regexp {^u_clkctl\.} [$inst getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set old [$se getNet]
  if {$old != "NULL"} {
    set driver [$old getFirstOutput]
    if {$driver == "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
      error "gates: SE of [$inst getName] is not tied low"
    }
    lappend old_nets $old
    $se disconnect
  }
  lassign [$inst getLocation] x y
  set nearest {}
  set nearest_distance -1
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  $nearest setDoNotTouch 0
  $se connect $nearest
  $nearest setDoNotTouch 1
  incr joined
}
foreach net [lsort -unique $old_nets] {
  remove_unloaded $net
}
puts "gates: SE of $joined clock gates on the scan_en tree"
if {$joined == 0} {
  error "gates: no clock gate found outside the clock controllers"
}
