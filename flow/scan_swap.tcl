# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set skip_pattern $::env(SCAN_SKIP)
set report_dir [file dirname $::env(SCAN_REPORT)]
file mkdir $report_dir

# Swap every plain rising-edge flop for the scan flop of the same drive and
# threshold. SE and SI stay open until the chains are stitched after global
# placement, so that the placer does not see a net to every flop.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {![regexp {^(DFF|SDF)} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} {
    lappend skipped [list $name $master_name "no scan twin"]
    continue
  }
  if {[regexp $skip_pattern $name]} {
    lappend skipped [list $name $master_name "clock control or synchronizer"]
    continue
  }

  set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_${threshold}"]
  if {$scan_master == "NULL"} {
    error "scan: no SDFH${drive}_ASAP7_75t_${threshold} in the libraries"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {$status != "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# List the flops left out of the chains
set report [open $report_dir/scan_skipped.txt w]
foreach item [lsort -index 0 $skipped] {
  puts $report [string map {\\ {}} [join $item "\t"]]
}
close $report
puts "scan: swapped $swapped flops, left out [llength $skipped] (listed in $report_dir/scan_skipped.txt)"
if {$swapped == 0} {
  error "scan: no flop was swapped"
}
