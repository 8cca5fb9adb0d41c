# Abstract and supply netlist of the final layout

read_db $::env(RESULTS_DIR)/6_final.odb

# Write the abstract with each used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "views: wrote $::env(VIEW_LEF)"

# Write the netlist with supply pins for the top's LVS
# The physical cells stay in, because the decaps hold devices that LVS sees.
write_verilog -include_pwr_gnd $::env(VIEW_PG_NETLIST)
puts "views: wrote $::env(VIEW_PG_NETLIST)"
