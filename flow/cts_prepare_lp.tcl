# Clock tree preparation, release 3.2

# Keep the clock trunks on M6 and M7
# The router takes this range for clock nets that reach no register or macro
# clock pin, which are the nets from the ports through the muxes and root
# gates down to the last level of buffers.
set_routing_layers -clock M6-M7

# Detach the macro clock gates
# Each macro clock pin has a clock gate of its own, which stays beside the
# pin. The tree builder would put the gates on a tree of their own, clocked
# well ahead of the registers, so their CLK pins are taken off here and hung
# on the register tree once it stands, each gate in the place of a leaf.
set ::macro_clock_pins {}
set macro_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(r|w)?clk$} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      error "cts: [$inst getName]/$pin has no net"
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock [$gate findITerm CLK]
    lappend ::macro_clock_pins [list [$gate getName] CLK [[$clock getNet] getName]]
    $clock disconnect
    incr macro_gates
  }
}
puts "cts: detached $macro_gates macro clock gates"
if {$macro_gates != 18} {
  error "cts: expected 18 macro clock gates, found $macro_gates"
}
