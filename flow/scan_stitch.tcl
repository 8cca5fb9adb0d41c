# Scan chain stitching

set block [ord::get_db_block]
lassign $::env(SCAN_CHAINS) dsp_chains dac_chains pclk_chains
set ::clock_memo [dict create]

# Follow a clock net back to the input ports behind it, through buffers,
# clock gates (clock pin only) and the scan muxes, stopping at registers
proc clock_ports {net} {
  if {[dict exists $::clock_memo $net]} {
    return [dict get $::clock_memo $net]
  }
  dict set ::clock_memo $net {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|TIE)} $master]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] == "NULL"} {
        continue
      }
      if {[regexp {^ICG} $master] && [[$input getMTerm] getName] != "CLK"} {
        continue
      }
      lappend ports {*}[clock_ports [$input getNet]]
    }
  }
  set ports [lsort -unique $ports]
  dict set ::clock_memo $net $ports
  return $ports
}

# Return the centre of a flop in database units
proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a strip down its west half and back up its east half, so that both
# chain ends come out at the north edge
proc order_strip {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# Remove the cells that only fed a net which has lost its last load
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net} {
        return
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# Return the net of a port, making one if it has none
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Chain the flops from scan_in to scan_out through SI and QN
proc stitch {chain flops} {
  set block [ord::get_db_block]
  set net [port_net "scan_in\[$chain\]"]
  foreach item $flops {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $net
    }
  }

  # Gate the chain end with test_mode, so scan_out stays at 0 in func mode as
  # in the RTL instead of showing datapath flops that have no reset
  set last [lindex $flops end 0]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [port_net test_mode]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $gated
  if {$old != "NULL"} {
    remove_unloaded $old
  }
}

# Split a list of {item x y} by median cuts until no group holds more than limit
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

# Drive each group's pins from a buffer at its centre, and return the buffers
proc buffer_groups {groups master_name level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffers {}
  set index 0
  foreach group $groups {
    set name "scan_en_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $buffers
}

# Sort the scan flops by the clock port that drives them
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net == "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  set ports [clock_ports $clock_net]
  set roots {}
  foreach port $ports {
    if {$port in {dsp_clk dac_clk pclk}} {
      lappend roots $port
    }
  }
  if {[llength $roots] != 1} {
    error "scan: [$inst getName] is clocked from [join $ports {, }]"
  }
  lassign [flop_center $inst] x y
  dict lappend domains [lindex $roots 0] [list $inst $x $y]
  incr flop_count
}
foreach domain [dict keys $domains] {
  puts "scan: [llength [dict get $domains $domain]] flops on $domain"
}

# Cut the dsp_clk flops into strips of equal count from west to east
set chains {}
set dsp_flops [lsort -integer -index 1 [dict get $domains dsp_clk]]
set total [llength $dsp_flops]
for {set chain 0} {$chain < $dsp_chains} {incr chain} {
  set first [expr {$chain * $total / $dsp_chains}]
  set last [expr {($chain + 1) * $total / $dsp_chains - 1}]
  lappend chains [list $chain dsp_clk [order_strip [lrange $dsp_flops $first $last]]]
}

# Give the dac_clk and pclk flops one chain each
set chain $dsp_chains
foreach {domain count} [list dac_clk $dac_chains pclk $pclk_chains] {
  if {$count != 1} {
    error "scan: $domain takes exactly one chain"
  }
  lappend chains [list $chain $domain [order_strip [dict get $domains $domain]]]
  incr chain
}

# Stitch the chains
set report [open $::env(SCAN_REPORT) w]
set lengths {}
foreach item $chains {
  lassign $item chain domain flops
  stitch $chain $flops
  set first [string map {\\ {}} [[lindex $flops 0 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end 0] getName]]
  puts $report [format "chain %2d %-8s %5d flops  first %s  last %s" $chain $domain [llength $flops] $first $last]
  if {$domain == "dsp_clk"} {
    lappend lengths [llength $flops]
  }
}
close $report
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: $flop_count flops in [llength $chains] chains, dsp_clk chains $shortest to $longest long"
if {$shortest < 0.95 * $longest} {
  error "scan: dsp_clk chains differ by more than 5%"
}

# Build the scan_en tree: 32 flops a leaf, 8 leaves a trunk and 8 trunks a root
set enable_pins {}
foreach domain [dict keys $domains] {
  foreach item [dict get $domains $domain] {
    lassign $item inst x y
    lappend enable_pins [list [$inst findITerm SE] $x $y]
  }
}
set leaves [buffer_groups [split_groups $enable_pins 32] BUFx4_ASAP7_75t_R leaf]
set trunks [buffer_groups [split_groups $leaves 8] BUFx8_ASAP7_75t_R trunk]
set roots [buffer_groups [split_groups $trunks 8] BUFx8_ASAP7_75t_R root]
set port [port_net scan_en]
foreach item $roots {
  [lindex $item 0] connect $port
}
global_connect
set_dont_touch [get_cells scan_en_*]
set_dont_touch [get_cells scan_out_gate_*]
set_dont_touch [get_nets scan_en_*]
puts "scan: scan_en drives [llength $roots] root, [llength $trunks] trunk and [llength $leaves] leaf buffers"
