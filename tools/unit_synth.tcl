# Trial synthesis of one unit

# Read the arguments as option and value pairs
set options [dict create -top {} -files {} -out {} -points 64 -threads 4 -keep 1]
foreach {key value} $argv {
    if {![dict exists $options $key]} { error "unknown option $key, expected one of [dict keys $options]" }
    dict set options $key $value
}
foreach key {-top -files -out} {
    if {[dict get $options $key] eq {}} { error "unit_synth: $key is required" }
}
set top [dict get $options -top]
set out [file normalize [dict get $options -out]]
set points [dict get $options -points]
set sources [lmap name [dict get $options -files] { file normalize $name }]
file mkdir $out
puts "unit_synth: $top at FFT_POINTS=$points, [llength $sources] files, results in $out"

set_thread_count [dict get $options -threads]

# Read the slow corner and the macros, as the full synthesis does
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

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}
set_dont_use {DFF*_ASAP7_75t_R}

# Keep registers as written unless the trial asks otherwise
if {[dict get $options -keep]} {
    set_register_policy keep
    set_keep_registers
}
set_design_rules -same_polarity

# Read and link the unit
set parameters {}
if {$top in {txeq_fft txeq_ifft txeq_eq txeq_blk txeq_rbuf}} { set parameters [list -parameter FFT_POINTS=$points] }
read_rtl -top $top {*}$parameters {*}$sources
link_design $top

# Clock the unit at the fast clock's period
create_clock -name clk -period 888.9 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

file delete -force $out/stages
synthesize -stages $out/stages

# Write the netlist, the reference and the reports
write_netlist -flat -paths $out/unit.v
write_reference -findings $out/reference.findings $out/reference.v
report_results > $out/results.txt
report_checks -path_count 5 > $out/checks.txt
report_cell_usage > $out/cell_usage.txt
write_register_record -flat $out/registers.tsv
puts "unit_synth: worst setup slack [worst_slack -max] ps"
