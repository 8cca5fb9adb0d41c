# Constraint check on a netlist

# Read the slow corner and the macros
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

# Read the netlist and one mode
set mode $::env(SDC_MODE)
puts "check: mode $mode on $::env(SDC_NETLIST)"
read_verilog $::env(SDC_NETLIST)
link_design txeq
set sdc_dir [file dirname [info script]]
if {[info exists ::env(SDC_DIR)]} { set sdc_dir $::env(SDC_DIR) }
read_sdc [file join $sdc_dir txeq_$mode.sdc]

# Report the setup problems
# Inputs bounded by set_max_delay alone have no input delay by design, and neither has the clock port
# that the mode leaves idle. Any other finding fails the check.
set bounded {dsp_rst_n dac_rst_n apb_presetn scan_in* scan_clk pclk}
if {$mode eq "shift"} { set bounded {dsp_rst_n dac_rst_n apb_presetn pclk} }
with_output_to_variable problems { check_setup -verbose }
set unexpected {}
set heading ""
foreach line [split $problems "\n"] {
    if {[string trim $line] eq ""} continue
    if {[string match Warning:* $line]} { set heading $line; continue }
    set name [string trim $line]
    set allowed [lmap pattern $bounded { string match $pattern $name }]
    if {[string match "*missing set_input_delay*" $heading] && 1 in $allowed} continue
    lappend unexpected "$heading $name"
}
if {[llength $unexpected]} {
    puts [join $unexpected "\n"]
    puts "check: $mode FAILED, [llength $unexpected] setup findings"
    exit 1
}
puts "check: $mode check_setup clean but for the bounded inputs"

# Report the worst paths
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
