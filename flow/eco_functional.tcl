# Functional ECO on the routed release

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORTS_DIR)
set stage 5_5_eco_functional
file mkdir $report_dir

# Index the instances by their names without escapes
set ::instances [dict create]
foreach inst [$block getInsts] {
  dict set ::instances [string map {\\ {}} [$inst getName]] $inst
}

# Escape the brackets of a flat name, as the database holds the released names
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  if {![dict exists $::instances $name]} {
    error "eco: no instance $name in the layout"
  }
  return [dict get $::instances $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# Return the net that an input port drives, past its input buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

# Return the net of a new-netlist net, making it on first use
proc new_net {name} {
  set net_name [escaped "eco_$name"]
  set net [[ord::get_db_block] findNet $net_name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    lappend ::new_nets $net
  }
  return $net
}

proc reference_net {kind args} {
  switch $kind {
    new { return [new_net [lindex $args 0]] }
    pin {
      set net [pin_net [find_inst [lindex $args 0]] [lindex $args 1]]
      if {$net == "NULL"} {
        error "eco: [lindex $args 0]/[lindex $args 1] has no net"
      }
      lappend ::touched_nets $net
      return $net
    }
    port {
      set net [port_net [lindex $args 0]]
      lappend ::touched_nets $net
      return $net
    }
    default { error "eco: unknown net reference $kind" }
  }
}

# Connect a pin, through the dont_touch mark that the scan_en tree and the
# clock tree keep on their nets
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# Edits that the cone script writes
set ::new_nets {}
set ::touched_nets {}
set ::new_cells {}
set ::registers {}
set ::swept_from {}

proc eco_register {name cell scan reference} {
  set master_name $cell
  if {$scan} {
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $cell -> drive threshold]} {
      error "eco: $name is a $cell, which has no scan twin"
    }
    set master_name "SDFH${drive}_ASAP7_75t_${threshold}"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [escaped $name]]
  dict set ::instances $name $inst
  set peer [find_inst $reference]
  foreach pin [expr {$scan ? {CLK SE} : {CLK}}] {
    set net [pin_net $peer $pin]
    attach [$inst findITerm $pin] $net
    lappend ::touched_nets $net
  }
  lappend ::new_cells $inst
  lappend ::registers [list $inst $scan $peer]
}

proc eco_output {name pin net} {
  attach [[find_inst $name] findITerm $pin] [new_net $net]
}

proc eco_gate {name cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master == "NULL"} {
    error "eco: no cell $cell"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [escaped "eco_$name"]]
  dict set ::instances "eco_$name" $inst
  lappend ::new_cells $inst
}

proc eco_connect {name pin kind args} {
  set inst [find_inst "eco_$name"]
  attach [$inst findITerm $pin] [reference_net $kind {*}$args]
}

# Drive a register input, and keep the net it leaves for the sweep
proc eco_input {name pin kind args} {
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  set net [reference_net $kind {*}$args]
  if {$old != "NULL"} {
    if {$old == $net} {
      return
    }
    detach $iterm
    lappend ::swept_from $old
  }
  attach $iterm $net
}

# Bring the cones in
global_route -start_incremental
source $::env(ECO_EDITS)
puts "eco: [llength $::new_cells] cells added, [llength $::swept_from] register inputs rewired"

# Remove the cells that only fed a net which has lost its last load
set ::swept {}
proc sweep {net} {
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
    lappend ::swept [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    lappend ::touched_nets $input
    sweep $input
  }
}
foreach net $::swept_from {
  sweep $net
}
puts "eco: [llength $::swept] cells swept"

# Return the next chain input behind a flop's output, past the buffers and
# inverter pairs that hold repair put on the link
proc chain_input {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set mterm [[$iterm getMTerm] getName]
    if {($mterm == "SI" && [string match SDFH* $master]) || ([string match scan_out_gate_* [$inst getName]] && $mterm == "A")} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $mterm == "A"} {
      lappend found {*}[chain_input [pin_net $inst Y]]
    }
  }
  return $found
}

# Stitch each new scan flop behind its reference in the reference's chain
# A chain runs from SI to QN, so the new flop takes the net of the next SI
# behind the reference, hold buffers included, and drives that SI itself.
set previous [dict create]
foreach item $::registers {
  lassign $item inst scan peer
  if {!$scan} {
    continue
  }
  set tail $peer
  if {[dict exists $previous $peer]} {
    set tail [dict get $previous $peer]
  }
  set next [chain_input [pin_net $tail QN]]
  if {[llength $next] != 1} {
    error "eco: [$tail getName] feeds [llength $next] chain links"
  }
  set link [[lindex $next 0] getNet]
  set out [pin_net $inst QN]
  if {$out == "NULL"} {
    set out [odb::dbNet_create $block "eco_scan_[$inst getId]"]
    lappend ::new_nets $out
    attach [$inst findITerm QN] $out
  }
  detach [lindex $next 0]
  attach [lindex $next 0] $out
  attach [$inst findITerm SI] $link
  lappend ::touched_nets $link
  dict set previous $peer $inst
}

# Trace the chains and write their report
set report [open $::env(ECO_SCAN_REPORT) w]
set lengths {}
lassign $::env(SCAN_CHAINS) dsp_chains dac_chains pclk_chains
for {set chain 0} {$chain < $dsp_chains + $dac_chains + $pclk_chains} {incr chain} {
  set domain [expr {$chain < $dsp_chains ? "dsp_clk" : ($chain < $dsp_chains + $dac_chains ? "dac_clk" : "pclk")}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next [chain_input $net]
    if {[llength $next] != 1} {
      error "eco: chain $chain forks or breaks after [llength $flops] flops"
    }
    set inst [[lindex $next 0] getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      break
    }
    lappend flops $inst
    set net [pin_net $inst QN]
  }
  set first [string map {\\ {}} [[lindex $flops 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end] getName]]
  puts $report [format "chain %2d %-8s %5d flops  first %s  last %s" $chain $domain [llength $flops] $first $last]
  if {$domain == "dsp_clk"} {
    lappend lengths [llength $flops]
  }
}
close $report
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "eco: dsp_clk chains $shortest to $longest long"
if {$shortest < 0.95 * $longest} {
  error "eco: dsp_clk chains differ by more than 5%"
}

# Place the new cells on fillers
source [file join [file dirname [info script]] eco_place.tcl]
index_fillers

# Put flops beside their reference and gates among what they connect to
foreach item $::registers {
  lassign $item inst scan peer
  set box [$peer getBBox]
  place_on_fillers $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
place_connected [lmap inst $::new_cells { expr {[$inst isPlaced] ? [continue] : $inst} }]
set ::added_fillers [refill ECO_FILL_]
puts "eco: placed [llength $::new_cells] cells on [llength $::removed_fillers] fillers, [llength $::added_fillers] fillers added"
check_placement -verbose

# Connect supplies and drop the wires of every net whose pins changed
global_connect
set rerouted 0
foreach net [lsort -unique [concat $::touched_nets $::new_nets]] {
  if {[catch {$net getName}]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted released nets lose their wires for rerouting"
global_route -end_incremental

# Route the changed nets in detail and check the result
detailed_route -output_drc $report_dir/${stage}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set file [open $report_dir/${stage}_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
close $file
if {$violations > 0} {
  error "eco: the router left $violations violations"
}
if {[check_antennas -report_file $report_dir/${stage}_antennas.log] > 0} {
  error "eco: antenna violations after routing"
}

# List what the ECO added, swept and displaced
set file [open $report_dir/${stage}_cells.tsv w]
puts $file "change\tinstance\tcell"
foreach inst $::new_cells {
  puts $file "added\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]"
}
foreach item $::swept {
  puts $file "swept\t[join $item "\t"]"
}
foreach item $::removed_fillers {
  puts $file "filler removed\t[join $item "\t"]"
}
foreach inst $::added_fillers {
  puts $file "filler added\t[$inst getName]\t[[$inst getMaster] getName]"
}
close $file
write_db $::env(RESULTS_DIR)/$stage.odb
