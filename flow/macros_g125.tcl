# txeq release 2.0 macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_middle_y [expr {($core_bottom + $core_top) / 2.0}]

# Find a unit's macros by master and instance name
proc find_macros {unit master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master && [regexp "^${unit}\[./\]" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "macros: expected $count $master in $unit, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# Return a macro's width and height in microns
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# R0 leaves the pins on the west side and MY turns them to the east.
# place_macro snaps the origin up to the M4 track grid (48 nm), which can
# push a macro on the north or east edge out of the core, so step it back
# one track at a time.
proc put_macro {name x y orientation} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set core [$block getCoreArea]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.048}]
    } elseif {[$box xMax] > [$core xMax]} {
      set x [expr {$x - 0.048}]
    } else {
      break
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "macros: %-40s %-4s at %8.3f %8.3f" $name $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Place each pair back to back on the south edge, lane 0 facing west and
# lane 1 facing east
proc put_pair {names center_x bottom} {
  lassign [macro_size [lindex $names 0]] width height
  put_macro [lindex $names 0] [expr {$center_x - $width}] $bottom R0
  put_macro [lindex $names 1] $center_x $bottom MY
  return [list [expr {$center_x - $width}] [expr {$center_x + $width}]]
}

# Put the block builder halves on the west edge, facing east, with the
# sample pins entering between them
set blk [find_macros u_blk fakeregfile_64x64 2]
lassign [macro_size [lindex $blk 0]] blk_width blk_height
set channel 14.0
put_macro [lindex $blk 0] $core_left [expr {$core_middle_y - $channel / 2.0 - $blk_height}] MY
put_macro [lindex $blk 1] $core_left [expr {$core_middle_y + $channel / 2.0}] MY

# Rows shorter than 14 um beside a macro get no tap, so every gap on the
# south edge is at least that plus both row halos. On the smaller die a
# macro goes to its place along the data flow, or as far east as that gap
# asks.
set least_gap [expr {14.0 + 2 * $::env(MACRO_ROWS_HALO_X)}]
proc south_left {wanted previous gap} {
  return [expr {max($wanted, $previous + $gap)}]
}

# Put the forward transform delay memories beside its commutator
set fft [find_macros u_fft fakeregfile_32x46 2]
lassign [macro_size [lindex $fft 0]] pair_width pair_height
set fft_left [south_left [expr {$core_left + 0.19 * $core_width - $pair_width}] [expr {$core_left + $blk_width}] $least_gap]
set spans [list [put_pair $fft [expr {$fft_left + $pair_width}] $core_bottom]]

# Put the tap memories in the middle, set A on the south edge and set B on
# the north edge, ending just west of the dsp_clk controller and its halo.
# Memory 2s+h holds set s and bin half h, so the low bins (even numbers)
# face the lane 0 multiplier on the west and the high bins the lane 1
# multiplier on the east.
set core_middle_x [expr {($core_left + $core_right) / 2.0}]
set controller_half_width 5.0
set taps [find_macros u_eq fakeram7_64x28 4]
lassign [macro_size [lindex $taps 0]] tap_width tap_height
set tap_center [expr {$core_middle_x - $controller_half_width - $::env(MACRO_ROWS_HALO_X) - 1.0 - $tap_width}]
set tap_rows [list $core_bottom [expr {$core_top - $tap_height}]]

# Set A moves east of that place where the gap after the forward transform
# memories asks for it
set tap_south_center [expr {[south_left [expr {$tap_center - $tap_width}] [lindex $spans end end] $least_gap] + $tap_width}]
set tap_centers [list $tap_south_center $tap_center]
foreach name $taps {
  if {![regexp {g_taps\\?\[(\d+)\\?\]} $name -> index]} {
    error "macros: no tap memory number in $name"
  }
  set y [lindex $tap_rows [expr {$index / 2}]]
  set center [lindex $tap_centers [expr {$index / 2}]]
  if {$index % 2 == 0} {
    put_macro $name [expr {$center - $tap_width}] $y R0
  } else {
    put_macro $name $center $y MY
  }
}
lappend spans [list [expr {$tap_south_center - $tap_width}] [expr {$tap_south_center + $tap_width}]]

# Put the inverse transform delay memories beside its commutator
set ifft [find_macros u_ifft fakeregfile_32x46 2]
set ifft_left [south_left [expr {$core_left + 0.58 * $core_width - $pair_width}] [lindex $spans end end] $least_gap]
lappend spans [put_pair $ifft [expr {$ifft_left + $pair_width}] $core_bottom]

# Put the rate buffer between the inverse transform and the clip, facing its writer
set rbuf [find_macros u_rbuf fakeregfile_64x64 1]
lassign [macro_size [lindex $rbuf 0]] rbuf_width rbuf_height
set rbuf_left [south_left [expr {$core_left + 0.84 * $core_width - $rbuf_width / 2.0}] [lindex $spans end end] $least_gap]
put_macro [lindex $rbuf 0] $rbuf_left $core_bottom R0
lappend spans [list $rbuf_left [expr {$rbuf_left + $rbuf_width}]]

# Check every gap on the south edge, up to the east end of the core
set previous [expr {$core_left + $blk_width}]
foreach span [concat $spans [list [list $core_right $core_right]]] {
  lassign $span left right
  if {$left - $previous < $least_gap - 0.01} {
    error [format "macros: gap of %.2f um on the south edge at x = %.2f" [expr {$left - $previous}] $previous]
  }
  set previous $right
}

# Leave room for hold buffers at the tap memory pins. Each memory has 36
# inputs, and five BUFx2 on each take 13 um2, which a 6 um strip beside the
# 6 um memory still holds with placement capped at 40%. The strip starts
# past the row halo and its end caps, which must stay clear of blockages.
set strip 6.0
set offset [expr {$::env(MACRO_ROWS_HALO_X) + 0.3}]
# The well taps stand in columns 24.948 um apart from the core's west
# edge, and a fixed tap under a blockage stops detailed placement, so a strip
# that meets a column is split around it.
proc strip_blockages {left right bottom top core_left} {
  set pitch 24.948
  set clear 0.5
  set pieces [list [list $left $right]]
  for {set column [expr {int(ceil(($left - $core_left) / $pitch))}]} \
      {$core_left + $column * $pitch < $right + $clear} {incr column} {
    set x [expr {$core_left + $column * $pitch}]
    set kept {}
    foreach piece $pieces {
      lassign $piece from to
      if {$x + $clear <= $from || $x - $clear >= $to} {
        lappend kept $piece
        continue
      }
      if {$x - $clear - $from > 0.5} { lappend kept [list $from [expr {$x - $clear}]] }
      if {$to - $x - $clear > 0.5} { lappend kept [list [expr {$x + $clear}] $to] }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece from to
    create_blockage -region [list $from $bottom $to $top] -max_density 40
  }
}

foreach y $tap_rows center $tap_centers {
  set top [expr {$y + $tap_height}]
  strip_blockages [expr {$center - $tap_width - $offset - $strip}] [expr {$center - $tap_width - $offset}] $y $top $core_left
  strip_blockages [expr {$center + $tap_width + $offset}] [expr {$center + $tap_width + $offset + $strip}] $y $top $core_left
}

# Fence a clock controller's named cells into a region
proc controller_region {name pattern box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "macros: nothing matches $pattern for $name"
  }
  puts "macros: $count instances in $name"
}

# Keep each clock controller by its clock pins
controller_region dsp_clock_control {^u_clkctl[./](dsp_|u_dsp_(mux|rst_sync|scan_en_sync)[./]|u_dac_rst_in_dsp[./]|u_gate_(aon|blk|fft|eq|ifft|rbuf|clip)[./])} \
  [list [expr {$core_middle_x - $controller_half_width}] [expr {$core_top - 8.0}] \
    [expr {$core_middle_x + $controller_half_width}] $core_top]
controller_region dac_clock_control {^u_clkctl[./](dac_|u_dac_(mux|rst_sync|scan_en_sync)[./]|u_dsp_rst_in_dac[./]|u_gate_dac[./])} \
  [list [expr {$core_right - 10.0}] [expr {$core_top - 10.0}] $core_right $core_top]
