# Clock tree preparation

# Keep the clock trunks on M6 and M7
# The router takes this range for clock nets that reach no register or macro
# clock pin, which are the nets from the ports through the muxes and root
# gates down to the last level of buffers.
set_routing_layers -clock M6-M7

# Detach the macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers, so their pins are taken off here and hung on the
# register tree once it stands.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(r|w)?clk$} $pin] || [$iterm getNet] == "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: detached [llength $::macro_clock_pins] macro clock pins"
if {[llength $::macro_clock_pins] == 0} {
  error "cts: no macro clock pin found"
}
