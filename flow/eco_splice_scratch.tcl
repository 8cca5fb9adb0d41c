# Metal-only ECO: scratch routing session

set work $::env(ECO_WORK_DIR)
set bottom_layer $::env(MIN_ROUTING_LAYER)
set top_layer $::env(ECO_TOP_LAYER)

# Read the patched layout from its DEF
# The layout is read from DEF, because turning nets special in a session
# that read the .odb has crashed.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $work/input.def
set block [ord::get_db_block]

# Read the changed nets
set changed [dict create]
set file [open $::env(ECO_CHANGED_NETS)]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name != ""} {
    dict set changed $name 1
  }
}
close $file

# Route through the fill
# The main session takes out the fill shapes that the new wires come near.
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "eco scratch: $fills fill shapes left out of routing"

# Move a wire's shapes into special wiring of a net
proc hold_wire {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# List a wire's shapes as layer name and rectangle
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      set box [$shape getBox]
      lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# List a pin's shapes as layer name and rectangle
proc pin_shapes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# Tell whether two shapes on one layer overlap or touch
proc overlaps {first second} {
  lassign $first layer1 ax1 ay1 ax2 ay2
  lassign $second layer2 bx1 by1 bx2 by2
  return [expr {$layer1 == $layer2 && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Keep the old wiring of a changed net that reaches the frozen layers
# Rerouting such a net would move its M6 and M7 wires. In this session its
# old wiring and old pins go to a special net NAME__held, and only a branch
# from the old pin nearest to its new pins is routed. The router then
# reports a short and a minimum area fault at that pin, where the two are
# one net in the layout, and these are counted apart. A net that lost a pin can't be kept so,
# because its old wiring would still reach that pin.
set frozen $::env(ECO_FROZEN_LAYERS)
set branches {}
set joins {}
dict for {name unused} $changed {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "eco scratch: changed net $name is not in the layout"
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set shapes [wire_shapes $wire]
  set reaches 0
  foreach shape $shapes {
    if {[lindex $shape 0] in $frozen} {
      set reaches 1
      break
    }
  }
  if {!$reaches} {
    odb::dbWire_destroy $wire
    continue
  }
  set old_pins {}
  set new_pins {}
  set reached {}
  foreach iterm [$net getITerms] {
    set touched 0
    foreach pin_shape [pin_shapes $iterm] {
      foreach shape $shapes {
        if {[overlaps $pin_shape $shape]} {
          set touched 1
          lappend reached $shape
        }
      }
    }
    lappend [expr {$touched ? "old_pins" : "new_pins"}] $iterm
  }
  foreach shape [lsearch -exact -index 0 -all -inline $shapes M1] {
    if {$shape ni $reached} {
      error "eco scratch: $name reaches the frozen layers and lost a pin at ([lrange $shape 1 2]), so it can't be rerouted"
    }
  }
  if {$new_pins == {} || $old_pins == {}} {
    error "eco scratch: $name reaches the frozen layers and has [llength $new_pins] new and [llength $old_pins] old pins"
  }

  # Branch from the old pin nearest to the new pins
  set x 0
  set y 0
  foreach iterm $new_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $new_pins])}]
    set y [expr {$y + $pin_y / double([llength $new_pins])}]
  }
  set nearest {}
  foreach iterm $old_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest == {} || $distance < [lindex $nearest 1]} {
      set nearest [list $iterm $distance]
    }
  }
  set held_net [odb::dbNet_create $block ${name}__held]
  foreach iterm $old_pins {
    if {$iterm != [lindex $nearest 0]} {
      $iterm disconnect
      $iterm connect $held_net
      $iterm setSpecial
    }
  }
  $held_net setSpecial
  hold_wire $held_net $wire
  lappend branches $name
  set anchor [lindex $nearest 0]
  set sources [list net:${name}__held]
  foreach iterm $old_pins {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend sources iterm:$pin iterm:[string map {\\ {}} $pin]
  }
  lappend joins net:$name $sources
  puts "eco scratch: $name keeps its wiring, branch from [[$anchor getInst] getName]/[[$anchor getMTerm] getName]\
    to [llength $new_pins] new pins"
}
set file [open $work/branches.txt w]
puts -nonewline $file [join $branches \n]
close $file

# Hold every other net as special wiring with its own shapes
# The router moves regular wires of neighbouring nets, whatever their wire
# type or dont_touch mark, but never special wiring.
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
  set wire [$net getWire]
  if {$wire != "NULL"} {
    incr held_shapes [hold_wire $net $wire]
  }
}
puts "eco scratch: $held nets held as special wiring, $held_shapes shapes"

# Check the changed nets
set routable {}
dict for {name unused} $changed {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "eco scratch: changed net $name is not in the layout"
  }
  if {[$net isSpecial]} {
    error "eco scratch: changed net $name is special"
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2} {
    lappend routable $name
  } else {
    puts "eco scratch: $name has $pins pin, nothing to route"
  }
}
puts "eco scratch: [llength $routable] of [dict size $changed] changed nets to route"

# Route the changed nets globally
# The adjustment is the platform's. The held shapes already fill the
# gcells that they cross.
set_routing_layers -signal $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25
global_route -congestion_report_file $work/congestion.rpt -verbose

# Route them in detail
detailed_route -output_drc $work/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Count the violations that the router left
# A violation between a kept net's branch and its held wiring or old pins
# lies within one net in the layout and is counted apart. One with the
# branch alone is a real one.
set violations 0
set joined 0
if {[file exists $work/route_drc.rpt]} {
  set file [open $work/route_drc.rpt]
  set text [read $file]
  close $file
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    set inside 0
    foreach {branch held} $joins {
      set others [lmap source $sources {expr {$source == $branch ? [continue] : $source}}]
      set strangers [lmap source $others {expr {$source in $held ? [continue] : $source}}]
      if {$others != {} && $strangers == {}} {
        set inside 1
      }
    }
    incr [expr {$inside ? "joined" : "violations"}]
  }
  if {[llength [regexp -all -inline -line {^\s*violation type} $text]] != $violations + $joined} {
    error "eco scratch: $work/route_drc.rpt has violations without sources"
  }
}
puts "eco scratch: $violations violations left by the router, $joined more where a kept net meets its branch"

# Check that every changed net is routed
set open_nets {}
foreach name $routable {
  if {[[$block findNet $name] getWire] == "NULL"} {
    lappend open_nets $name
  }
}
if {![design_is_routed -verbose]} {
  lappend open_nets "(design_is_routed)"
}
set antennas [check_antennas -report_file $work/antennas.rpt]
puts "eco scratch: [llength $open_nets] open nets, $antennas antenna violations"

# Write the new wiring of the changed nets
set decoder [odb::dbWireDecoder]
set path_kinds [dict create $::odb::dbWireDecoder_PATH path $::odb::dbWireDecoder_JUNCTION junction \
  $::odb::dbWireDecoder_SHORT short $::odb::dbWireDecoder_VWIRE vwire]
set file [open $work/wires.txt w]
foreach name $routable {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  puts $file [list net $name]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set kind [dict get $path_kinds $opcode]
        set rule {}
        if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [[[$decoder getRule] getNonDefaultRule] getName]
        }
        puts $file [list $kind [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue] $rule]
      } \
      $::odb::dbWireDecoder_POINT {
        puts $file [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        puts $file [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $::odb::dbWireDecoder_VIA {
        puts $file [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        puts $file [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } \
      $::odb::dbWireDecoder_RECT {
        puts $file [list rect {*}[$decoder getRect]]
      } \
      $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        puts $file [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $::odb::dbWireDecoder_BTERM {
        puts $file [list bterm [[$decoder getBTerm] getName]]
      } \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } \
      default {
        error "eco scratch: opcode $opcode in $name is not handled"
      }
  }
  puts $file end
}
close $file

# Stop on anything unfinished
if {[llength $open_nets] > 0} {
  error "eco scratch: open nets: $open_nets"
}
if {$violations > 0} {
  error "eco scratch: the router left $violations violations"
}
if {$antennas > 0} {
  error "eco scratch: $antennas antenna violations"
}
puts "eco scratch: wrote $work/wires.txt"
