# txeq pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::pin_left [expr {[$die xMin] / double($dbu)}]
set ::pin_right [expr {[$die xMax] / double($dbu)}]
set ::pin_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_width [expr {$::pin_right - $::pin_left}]
set middle_x [expr {($::pin_left + $::pin_right) / 2.0}]
set middle_y [expr {($die_bottom + $::pin_top) / 2.0}]

# Pins sit on M4 on the side edges and on M5 on the north edge, nine tracks apart
set ::pin_pitch 0.432

# List the ports that match a pattern, in bit order
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Place pins one pitch apart along a side edge
proc place_side {names edge start step} {
  set x [expr {$edge == "west" ? $::pin_left : $::pin_right}]
  set y $start
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# Place one pin on the north edge
proc place_top {name x} {
  if {$x < $::pin_left + $::pin_pitch || $x > $::pin_right - $::pin_pitch} {
    error "pins: $name does not fit on the north edge"
  }
  place_pin -pin_name $name -layer M5 -location [list $x $::pin_top] -pin_size {0.024 0.24} -force_to_die_boundary
}

# Spread the north pins from their wanted positions, pushing them away from
# the middle so that the two clock pins keep the centre of the edge
proc place_north {wanted middle} {
  set clear [expr {2 * $::pin_pitch}]
  set west {}
  set east {}
  foreach {name x} $wanted {
    if {$x < $middle} {
      lappend west [list $name $x]
    } else {
      lappend east [list $name $x]
    }
  }
  set limit [expr {$middle - $clear}]
  foreach item [lsort -real -decreasing -index 1 $west] {
    lassign $item name x
    set x [expr {min($x, $limit)}]
    set limit [expr {$x - $::pin_pitch}]
    place_top $name $x
  }
  set limit [expr {$middle + $clear}]
  foreach item [lsort -real -index 1 $east] {
    lassign $item name x
    set x [expr {max($x, $limit)}]
    set limit [expr {$x + $::pin_pitch}]
    place_top $name $x
  }
}

# Place the samples at the middle of the west edge, between the block builder macros
set sample_pins [concat [port_names s_axis_tvalid] [port_names s_axis_tdata*]]
set start [expr {$middle_y - $::pin_pitch * ([llength $sample_pins] - 1) / 2.0}]
place_side $sample_pins west $start $::pin_pitch

# Place the DAC port on the north half of the east edge, dac_clk at its north end
set dac_pins [concat [port_names dac_clk] [port_names dac_valid] [port_names dac_i*] [port_names dac_q*] \
  [port_names dac_rst_n]]
place_side $dac_pins east [expr {$::pin_top - 2.0}] -$::pin_pitch

# Place the two clock pins side by side at the middle of the north edge
place_top scan_clk [expr {$middle_x - $::pin_pitch / 2.0}]
place_top dsp_clk [expr {$middle_x + $::pin_pitch / 2.0}]

# Want the reset and test controls next to the clock pins
set wanted [list dsp_rst_n [expr {$middle_x - 1.0}] test_mode [expr {$middle_x - 1.0}] \
  scan_en [expr {$middle_x + 1.0}]]

# Want the register port west of the middle, over the register block
set apb_pins [concat [port_names apb_presetn] [port_names pclk] [port_names apb_psel] [port_names apb_penable] \
  [port_names apb_pwrite] [port_names apb_paddr*] [port_names apb_pwdata*] [port_names apb_prdata*] \
  [port_names apb_pready] [port_names apb_pslverr]]
set apb_center [expr {$::pin_left + 0.20 * $die_width}]
set position [expr {$apb_center - $::pin_pitch * [llength $apb_pins] / 2.0}]
foreach name $apb_pins {
  lappend wanted $name $position
  set position [expr {$position + $::pin_pitch}]
}

# Want each dsp_clk chain's ends over its strip, the dac_clk chain's by the
# east end and the pclk chain's among the register pins
lassign $::env(SCAN_CHAINS) dsp_chains dac_chains pclk_chains
for {set chain 0} {$chain < $dsp_chains} {incr chain} {
  set x [expr {$::pin_left + ($chain + 0.5) * $die_width / $dsp_chains}]
  lappend wanted "scan_in\[$chain\]" [expr {$x - $::pin_pitch / 2.0}] "scan_out\[$chain\]" [expr {$x + $::pin_pitch / 2.0}]
}
set chain $dsp_chains
lappend wanted "scan_in\[$chain\]" [expr {$::pin_right - 6.0}] "scan_out\[$chain\]" [expr {$::pin_right - 5.0}]
incr chain
lappend wanted "scan_in\[$chain\]" [expr {$apb_center - 1.0}] "scan_out\[$chain\]" [expr {$apb_center + 1.0}]

place_north $wanted $middle_x

# Check that every port has a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: no place for [join $missing {, }]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
