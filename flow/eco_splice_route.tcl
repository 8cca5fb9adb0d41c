# Metal-only ECO: route the changed nets and splice them in

set input_db $::env(ECO_INPUT_DB)
set output_db $::env(ECO_OUTPUT_DB)
set changed_file [file normalize $::env(ECO_CHANGED_NETS)]
set flow_dir [file dirname [file normalize [info script]]]
if {![info exists ::env(ECO_WORK_DIR)]} {
  set ::env(ECO_WORK_DIR) [file rootname $output_db]_route
}
set work [file normalize $::env(ECO_WORK_DIR)]
file mkdir $work
set start [clock seconds]

# Read the patched layout and write it as DEF
read_db $input_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
write_def $work/input.def

# Route the changed nets in a scratch session of their own
# M6 and M7 and their vias are held by the frozen check, so the new wires
# stay on M5 and below unless ECO_TOP_LAYER says otherwise.
set ::env(ECO_WORK_DIR) $work
set ::env(ECO_CHANGED_NETS) $changed_file
if {![info exists ::env(MIN_ROUTING_LAYER)]} {
  set ::env(MIN_ROUTING_LAYER) M2
}
if {![info exists ::env(ECO_TOP_LAYER)]} {
  set ::env(ECO_TOP_LAYER) M5
}
if {![info exists ::env(ECO_FROZEN_LAYERS)]} {
  set ::env(ECO_FROZEN_LAYERS) "M6 V6 M7 V5 V7"
}
set frozen $::env(ECO_FROZEN_LAYERS)
set scratch_start [clock seconds]
if {[catch {exec [info nameofexecutable] -exit -no_init -threads [thread_count] $flow_dir/eco_splice_scratch.tcl \
    > $work/scratch.log 2>@1}]} {
  error "eco: the scratch routing session failed, see $work/scratch.log"
}
puts "eco: scratch routing took [expr {[clock seconds] - $scratch_start}] s, log in $work/scratch.log"

# Read the changed nets
set changed {}
set file [open $changed_file]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name != ""} {
    lappend changed $name
  }
}
close $file

# Take out the old wiring of every changed net but the kept ones
set file [open $work/branches.txt]
set branches [split [string trim [read $file]] \n]
close $file
foreach name $changed {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "eco: changed net $name is not in the layout"
  }
  set wire [$net getWire]
  if {$wire != "NULL" && $name ni $branches} {
    odb::dbWire_destroy $wire
  }
}

# Encode the new wiring from the scratch session
# Junction numbers are mapped as they are written, because a branch refers
# to the number of the point that it starts from. A kept net's new branch
# is written to a net of its own first and then appended to its wire.
set encoder [odb::dbWireEncoder]
set file [open $work/wires.txt]
set spliced 0
while {[gets $file line] >= 0} {
  set arguments [lrange $line 1 end]
  switch -- [lindex $line 0] {
    net {
      set net [$block findNet [lindex $line 1]]
      set kept [expr {[lindex $line 1] in $branches}]
      if {$kept} {
        set branch_net [odb::dbNet_create $block [lindex $line 1]__branch]
        $encoder begin [odb::dbWire_create $branch_net]
      } else {
        $encoder begin [odb::dbWire_create $net]
      }
      set junctions [dict create]
      incr spliced
    }
    path - junction - short - vwire {
      lassign $arguments layer_name type junction rule_name
      set layer [$tech findLayer $layer_name]
      set rule NULL
      if {$rule_name != ""} {
        set rule [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
      }
      switch -- [lindex $line 0] {
        path {
          if {$rule != "NULL"} {
            $encoder newPath $layer $type $rule
          } else {
            $encoder newPath $layer $type
          }
        }
        junction {
          if {$rule != "NULL"} {
            $encoder newPath [dict get $junctions $junction] $type $rule
          } else {
            $encoder newPath [dict get $junctions $junction] $type
          }
        }
        short {
          $encoder newPathShort [dict get $junctions $junction] $layer $type
        }
        vwire {
          $encoder newPathVirtualWire [dict get $junctions $junction] $layer $type
        }
      }
    }
    point {
      lassign $arguments junction x y
      dict set junctions $junction [$encoder addPoint $x $y]
    }
    point_ext {
      lassign $arguments junction x y extension
      dict set junctions $junction [$encoder addPoint $x $y $extension]
    }
    via {
      lassign $arguments junction via_name
      set via [$block findVia $via_name]
      if {$via == "NULL"} {
        error "eco: the routed wiring uses via $via_name, which the layout lacks"
      }
      dict set junctions $junction [$encoder addVia $via]
    }
    tech_via {
      lassign $arguments junction via_name
      dict set junctions $junction [$encoder addTechVia [$tech findVia $via_name]]
    }
    rect {
      $encoder addRect {*}$arguments
    }
    iterm {
      lassign $arguments inst_name pin_name
      $encoder addITerm [[$block findInst $inst_name] findITerm $pin_name]
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
    }
    end {
      $encoder end
      if {$kept} {
        [$net getWire] append [$branch_net getWire]
        odb::dbNet_destroy $branch_net
      }
    }
    default {
      error "eco: unknown line in $work/wires.txt: $line"
    }
  }
}
close $file
puts "eco: spliced the wiring of $spliced nets"

# Gather the shapes of the new wiring by layer
# A kept net brings its old wiring too, which the fill already clears.
set new_shapes [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire == "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict lappend new_shapes [[$box getTechLayer] getName] \
          [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      set box [$shape getBox]
      dict lappend new_shapes [[$shape getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Read the fill's distance to other shapes from the fill rules
# A layer that the rules leave out keeps its minimum spacing.
set keep_off [dict create]
set dbu [$tech getDbUnitsPerMicron]
if {[info exists ::env(FILL_CONFIG)]} {
  set file [open $::env(FILL_CONFIG)]
  set rules [read $file]
  close $file
  foreach {unused layer distance} [regexp -all -inline \
      {"(\w+)"\s*:\s*\{[^{}]*\{[^{}]*"space_to_non_fill"\s*:\s*([0-9.]+)} $rules] {
    dict set keep_off $layer [expr {round($distance * $dbu)}]
  }
}

# Remove the fill that a new wire or via comes near
# Fill is taken out only below the frozen layers, and the new wires never
# reach those. The distance is measured in x and y alike, as the fill step
# bloats wires by a square.
set removed [dict create]
set fill_count [dict create]
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  set layer_name [$layer getName]
  dict incr fill_count $layer_name
  if {![dict exists $new_shapes $layer_name] || $layer_name in $frozen} {
    continue
  }
  set distance [expr {[dict exists $keep_off $layer_name] ? [dict get $keep_off $layer_name] : [$layer getSpacing]}]
  set rect [$fill getRect]
  set x1 [expr {[$rect xMin] - $distance}]
  set y1 [expr {[$rect yMin] - $distance}]
  set x2 [expr {[$rect xMax] + $distance}]
  set y2 [expr {[$rect yMax] + $distance}]
  foreach box [dict get $new_shapes $layer_name] {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
      dict incr removed $layer_name
      odb::dbFill_destroy $fill
      break
    }
  }
}
set fill_report [open $work/fill_removed.txt w]
dict for {layer_name count} $fill_count {
  set taken [expr {[dict exists $removed $layer_name] ? [dict get $removed $layer_name] : 0}]
  puts $fill_report "$layer_name $taken of $count"
  puts "eco: removed $taken of $count fill shapes on $layer_name"
}
close $fill_report

# Check the antennas of the spliced nets, kept wiring included
set antennas [check_antennas -report_file $work/antennas_final.rpt]
if {$antennas > 0} {
  error "eco: $antennas antenna violations after the splice"
}

# Write the result
write_db $output_db
write_def $work/output.def
if {[info exists ::env(ECO_OUTPUT_DEF)]} {
  file copy -force $work/output.def $::env(ECO_OUTPUT_DEF)
}
puts "eco: wrote $output_db"

# Compare every other net, the special nets and the fill with the input
exec python3 [file join $flow_dir .. scripts eco_splice_check.py] --before $work/input.def --after $work/output.def \
  --changed $changed_file --lef $::env(TECH_LEF) --frozen $frozen --report $work/check.txt >@ stdout 2>@1
puts "eco: routing stage took [expr {[clock seconds] - $start}] s"
