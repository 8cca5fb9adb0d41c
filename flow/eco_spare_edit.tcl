# Release 3.1 on the spare cells of the routed release 3.0

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)

set block [ord::get_db_block]

# Index the instances by their names without escapes
set ::instances [dict create]
foreach inst [$block getInsts] {
  dict set ::instances [string map {\\ {}} [$inst getName]] $inst
}

proc eco_inst {name} {
  if {![dict exists $::instances $name]} {
    error "eco: no instance $name in the layout"
  }
  return [dict get $::instances $name]
}

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "eco: no net $name in the layout"
  }
  return $net
}

# Move a pin to a net, through the dont_touch marks of spares and their ties,
# and note both nets, since each loses or gains a pin and must be routed again
proc eco_connect {iterm net changed_name} {
  upvar $changed_name changed
  if {$iterm == "NULL"} {
    error "eco: missing pin"
  }
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old != "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    dict set changed [$old getName] 1
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $held_inst
  dict set changed [$net getName] 1
}

source $::env(ECO_EDITS)

# List the changed nets, and write the edited layout
set output [open $::env(ECO_CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
  puts $output $name
}
close $output
puts "eco: [dict size $changed] nets changed"
write_db $::env(ECO_EDITED_DB)
write_def $::env(ECO_EDITED_DEF)
write_verilog $::env(ECO_EDITED_NETLIST)
