# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the settings
proc spare_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}
lassign [spare_setting SPARE_GRID "11 6"] columns rows
set gate_masters [spare_setting SPARE_GATES "INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R"]
set flop_masters [spare_setting SPARE_FLOPS "DFFHQNx1_ASAP7_75t_R"]
set tie_master [spare_setting SPARE_TIE TIELOx1_ASAP7_75t_R]
set prefix [spare_setting SPARE_PREFIX spare]
set ::spare_voters [spare_setting SPARE_CLOCK_VOTERS 16]
set keep_out [expr {round([spare_setting SPARE_KEEP_OUT 3.0] * $dbu)}]

# Name a spare by its master: INVx2_ASAP7_75t_R becomes inv
proc spare_kind {master} {
  regexp {^([A-Z]+[0-9]*?)(x[0-9]|$)} $master -> stem
  return [string tolower $stem]
}

# Check the masters and measure a cluster
set cluster_width 0
set cluster_height 0
foreach name [concat $gate_masters $flop_masters [list $tie_master]] {
  set master [$db findMaster $name]
  if {$master == "NULL"} {
    error "spares: no master $name"
  }
  incr cluster_width [$master getWidth]
  set cluster_height [expr {max($cluster_height, [$master getHeight])}]
}

# Collect the areas a cluster must stay clear of: macros with their row
# halo, placement blockages and the clock controller regions
set core [$block getCoreArea]
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Tell whether a cluster at a point stays inside the core and off the obstacles
proc spare_is_clear {x y width height} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
    return 0
  }
  foreach box $::spare_obstacles {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  return 1
}

# Index the rows by their origin, for snapping and orientation
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}

# List the offsets to try around a grid point, nearest first
set offsets {}
for {set dy -40} {$dy <= 40} {incr dy} {
  for {set dx -40} {$dx <= 40} {incr dx} {
    set offset_x [expr {$dx * 4 * $site_width}]
    set offset_y [expr {$dy * $cluster_height}]
    lappend offsets [list [expr {abs($offset_x) + abs($offset_y)}] $offset_x $offset_y]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# List the flops on the root gates, which the spare flops join
set ::spare_voter_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL" || [set driver [$net getFirstOutput]] == "NULL"} {
    continue
  }
  if {[regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    set box [$inst getBBox]
    lappend ::spare_voter_flops [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $::spare_voter_flops] == 0} {
  error "spares: no flop sits on a root gate"
}

# Return the clock net that most of the flops nearest a point use
proc spare_clock {x y} {
  set ranked [lsort -integer -index 0 [lmap item $::spare_voter_flops {
    lassign $item net fx fy
    list [expr {abs($fx - $x) + abs($fy - $y)}] $net
  }]]
  set votes [dict create]
  foreach item [lrange $ranked 0 [expr {$::spare_voters - 1}]] {
    dict incr votes [lindex $item 1]
  }
  set best ""
  dict for {net count} $votes {
    if {$best == "" || $count > [dict get $votes $best]} {
      set best $net
    }
  }
  return $best
}

# Make the clusters
set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set step_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set cells 0
set clusters 0
set moved 0
set clock_nets [dict create]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name ${prefix}_${row}_${column}

    # Find a clear spot at or near the grid point, on the site grid
    set center_x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set center_y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    set base_x [expr {[$core xMin] + (($center_x - $cluster_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set base_y [expr {[$core yMin] + (($center_y - [$core yMin]) / $cluster_height) * $cluster_height}]
    set spot {}
    foreach offset $offsets {
      lassign $offset rank dx dy
      set x [expr {$base_x + $dx}]
      set y [expr {$base_y + $dy}]
      if {[dict exists $row_orient $y] && [spare_is_clear $x $y $cluster_width $cluster_height]} {
        set spot [list $x $y]
        break
      }
    }
    if {$spot == {}} {
      error "spares: no clear spot near grid point $row $column"
    }
    lassign $spot x y
    if {$x != $base_x || $y != $base_y} {
      incr moved
    }
    set orient [dict get $row_orient $y]

    # Make the tie cell and the spares, every input on the tie and every
    # clock pin on the clock of the flops around
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_zero]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    set clock [spare_clock [expr {$x + $cluster_width / 2}] $y]
    dict incr clock_nets [$clock getName]
    set placed [list $tie]
    set counts [dict create]
    foreach master_name [concat $gate_masters $flop_masters] {
      set master [$db findMaster $master_name]
      set kind [spare_kind $master_name]
      dict incr counts $kind
      set index [expr {[dict get $counts $kind] - 1}]
      set cell [odb::dbInst_create $block $master ${name}_${kind}_$index]
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] == "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $tie_net
        }
      }
      lappend placed $cell
    }
    # Place them side by side for detailed placement to legalize
    set left $x
    foreach cell $placed {
      $cell setOrient $orient
      $cell setLocation $left $y
      $cell setPlacementStatus PLACED
      incr left [[$cell getMaster] getWidth]
    }

    # Keep the gates and the tie from repair. The flops stay free, because
    # the tree builder stops on a dont_touch register.
    foreach cell $placed {
      if {[lsearch -exact $flop_masters [[$cell getMaster] getName]] < 0} {
        $cell setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    incr cells [llength $placed]
    incr clusters
  }
}
global_connect

# Report the spares and their clocks
set area 0.0
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "spares: %d cells in %d clusters on a %d x %d grid (%.1f x %.1f um), %d moved off macros and keep-outs, %.1f um2" \
  $cells $clusters $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $moved $area]
dict for {net count} $clock_nets {
  set driver [[$block findNet $net] getFirstOutput]
  puts "spares: $count clusters clock their flops from $net ([[$driver getInst] getName])"
}
