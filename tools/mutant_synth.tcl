# Netlist and reference of one mutant scope

# Read the arguments as option and value pairs
set options [dict create -top {} -files {} -out {} -parameters {} -clocks clk -threads 4 -models 0 -netlist 1]
foreach {key value} $argv {
    if {![dict exists $options $key]} { error "unknown option $key, expected one of [dict keys $options]" }
    dict set options $key $value
}
foreach key {-top -files -out} {
    if {[dict get $options $key] eq {}} { error "mutant_synth: $key is required" }
}
set top [dict get $options -top]
set out [file normalize [dict get $options -out]]
set sources [lmap name [dict get $options -files] { file normalize $name }]
file mkdir $out
puts "mutant_synth: $top, [llength $sources] files, results in $out"

set_thread_count [dict get $options -threads]

# Read the slow corner, and the macros unless their models are among the sources
set lib_dir [file normalize $env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
if {![dict get $options -models]} {
    foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28} {
        lappend libraries $lib_dir/$macro.lib
    }
}
foreach library $libraries { read_liberty $library }
set lib_list [open $out/libraries.txt w]
puts $lib_list [join $libraries \n]
close $lib_list

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}
set_dont_use {DFF*_ASAP7_75t_R}

# Keep every register as written, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read and link the scope
set parameters [lmap value [dict get $options -parameters] { list -parameter $value }]
read_rtl -top $top {*}[concat {*}$parameters] {*}$sources
link_design $top

# Clock every listed clock at the fast period
foreach clock [dict get $options -clocks] {
    create_clock -name $clock -period 800 [get_ports $clock]
}

# Write the reference for the golden side, the netlist for the mutant
if {[dict get $options -netlist]} {
    file delete -force $out/stages
    synthesize -stages $out/stages
    write_netlist -flat -paths $out/unit.v
    report_cell_usage > $out/cell_usage.txt
    puts "mutant_synth: netlist written"
} else {
    write_reference -findings $out/reference.findings $out/reference.v
    puts "mutant_synth: reference written"
}
