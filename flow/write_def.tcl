# Layout export as DEF and Verilog

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
puts "def: wrote $::env(LAYOUT_DEF)"

# Write the netlist beside the DEF
# The platform's REMOVE_CELLS_FOR_LEC names the tap cells, which have no
# function or timing view and are left out.
set netlist [file rootname $::env(LAYOUT_DEF)].v
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $netlist
puts "def: wrote $netlist"
