# Hold repair of the functional ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] route_figures.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set mode $::env(LAYOUT_MODE)
set stage 5_6_eco_repair_$mode
set margin $::env(ECO_HOLD_MARGIN)
file delete -force $::env(REPORTS_DIR)/${stage}_cells.tsv

# Extract the routed wires and give them to both corners
proc read_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Read the mode's constraints on the extracted wires, as the release did
set ::clock_tree_built 1
set spef $::env(RESULTS_DIR)/$stage.spef
read_wires $spef
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set hold_wns [lindex [corner_slack min fast] 0]
set setup_wns [lindex [corner_slack max slow] 0]
puts [format "eco: %s before repair: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $mode $setup_wns $hold_wns]

# Stop on a setup miss, which hold buffers cannot mend
if {$setup_wns < 0} {
  error "eco: $mode misses setup by [expr {-$setup_wns}] ps after the ECO"
}

# Leave a layout that meets the margin untouched
if {$hold_wns >= $margin} {
  puts "eco: $mode meets the $margin ps hold margin, nothing to repair"
  write_db $::env(RESULTS_DIR)/$stage.odb
  exit
}

# Pad the hold misses one buffer a round at each failing endpoint
# repair_timing resizes released cells and finds no free sites among the
# fillers, so each failing endpoint gets a buffer of its own instead, put on
# fillers beside its load. No released cell moves.
proc new_insts {known} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getId]]} {
      lappend found $inst
    }
  }
  return $found
}

set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getId] 1
}
global_route -start_incremental
index_fillers
set buffers {}
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  if {$pins == {}} {
    break
  }
  foreach pin [lsort -unique $pins] {
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$mode -net_name eco_hold_$mode
    foreach inst [new_insts $known] {
      dict set known [$inst getId] 1
      lappend buffers $inst
      set load $inst
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] != $inst} {
          set load [$iterm getInst]
        }
      }
      set box [$load getBBox]
      $inst setPlacementStatus NONE
      place_on_fillers $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  puts "eco: $mode round $round padded [llength [lsort -unique $pins]] hold endpoints"
}
set added_fillers [refill ECO_HOLD_FILL_${mode}_]
check_placement -verbose
puts "eco: $mode repair added [llength $buffers] buffers on [llength $::removed_fillers] fillers, [llength $added_fillers] fillers added"

# Reroute the nets of the new buffers
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set file [open $::env(REPORTS_DIR)/${stage}_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
close $file
if {$violations > 0} {
  error "eco: the router left $violations violations after the $mode repair"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log] > 0} {
  error "eco: antenna violations after the $mode repair"
}

# List the buffers and fillers for the frozen check
set file [open $::env(REPORTS_DIR)/${stage}_cells.tsv w]
puts $file "change\tinstance\tcell"
foreach inst $buffers {
  puts $file "added\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]"
}
foreach item $::removed_fillers {
  puts $file "filler removed\t[join $item "\t"]"
}
foreach inst $added_fillers {
  puts $file "filler added\t[$inst getName]\t[[$inst getMaster] getName]"
}
close $file

# Report the repaired layout on its new wires
read_wires $spef
set hold_wns [lindex [corner_slack min fast] 0]
set setup_wns [lindex [corner_slack max slow] 0]
puts [format "eco: %s after repair: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $mode $setup_wns $hold_wns]
report_stage_figures $stage
write_db $::env(RESULTS_DIR)/$stage.odb
