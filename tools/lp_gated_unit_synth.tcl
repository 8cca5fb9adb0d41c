# Unit synthesis with the clock gating of release 3.2

# Read the arguments as option and value pairs
set options [dict create -top {} -files {} -out {} -parameters {} -clocks clk -threads 2 -min_bits 8]
foreach {key value} $argv {
    if {![dict exists $options $key]} { error "unknown option $key, expected one of [dict keys $options]" }
    dict set options $key $value
}
foreach key {-top -files -out} {
    if {[dict get $options $key] eq {}} { error "gated_unit_synth: $key is required" }
}
set top [dict get $options -top]
set out [file normalize [dict get $options -out]]
set sources [lmap name [dict get $options -files] { file normalize $name }]
file mkdir $out
puts "gated_unit_synth: $top, [llength $sources] files, results in $out"

set_thread_count [dict get $options -threads]

# Read the slow corner and the macros, as synth_lp.tcl does
set lib_dir [file normalize $env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28} {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries { read_liberty $library }
set lib_list [open $out/libraries.txt w]
puts $lib_list [join $libraries \n]
close $lib_list

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}
set_dont_use {DFF*_ASAP7_75t_R}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read and link the unit
set parameters [lmap value [dict get $options -parameters] { list -parameter $value }]
read_rtl -top $top {*}[concat {*}$parameters] {*}$sources
link_design $top

# Gate the banks as the full synthesis does
set_clock_gating -min_bits [dict get $options -min_bits]
set clock_ports {}
foreach clock [dict get $options -clocks] {
    create_clock -name $clock -period 800 [get_ports $clock]
    lappend clock_ports [get_ports $clock]
}
set first_clock [lindex [dict get $options -clocks] 0]
set_input_delay 0 -clock $first_clock [delete_from_list [all_inputs] $clock_ports]
set_output_delay 0 -clock $first_clock [all_outputs]

# Synthesize with stages and hints, then write the netlist and the reference
file delete -force $out/stages $out/hints
synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/unit.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record -flat $out/registers.tsv
report_cell_usage > $out/cell_usage.txt
puts "gated_unit_synth: [llength [get_cells -filter {ref_name =~ ICG*}]] clock gates"
