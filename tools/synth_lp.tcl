# txeq synthesis, release 3.2: the script of release 3.0 with clock gating of
# register banks that load under an enable

# Read the arguments as option and value pairs
set options [dict create -root . -design design.json -sdc constraints/txeq_func.sdc -out build/syn/n128 -points 128 \
    -threads 4 -stages 1 -gating 1 -gating_min_bits 8 -gating_max_bits 0]
foreach {key value} $argv {
    if {![dict exists $options $key]} { error "unknown option $key, expected one of [dict keys $options]" }
    dict set options $key $value
}
set root [file normalize [dict get $options -root]]
set out [file normalize [dict get $options -out]]
set points [dict get $options -points]
file mkdir $out
puts "synth: FFT_POINTS=$points, root $root, results in $out"

set_thread_count [dict get $options -threads]

# Read the slow corner, LVT first so that flops and clock buffers come from it
set lib_dir [file normalize $env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Read the macros last, since the first library sets the units
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28} {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries { read_liberty $library }

# Bar what the platform bars, plus DFFHQx4 and all SLVT cells
# DFFHQx4 has no scan twin. SLVT is kept for the clock tree and repair, which share a 35% cap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}

# Take every flop from RVT
# An LVT flop draws about 0.12 uW more than an RVT one at full load, 1.3 mW over the block, and most
# flops have the setup slack for the slower clock to output. Repair moves the others to a faster Vt.
set_dont_use {DFF*_ASAP7_75t_L}

# Name the reset ports
set_reset_inputs {dsp_rst_n dac_rst_n apb_presetn}

# Keep registers as written, in their own polarity, so they pair with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the datapath units apart for the per-unit cell count
set units {blk fft eq ifft rbuf clip rchk}
set_keep_hierarchy -in_place [lmap unit $units { string cat txeq_ $unit }]

# Keep each synchronizer whole
set_keep_hierarchy -in_place {txeq_reset_sync txeq_sync}

# Read the sources in the order of the design file
set design_file [file join $root [dict get $options -design]]
set handle [open $design_file]
set design [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} { error "no file list in $design_file" }
set sources [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $file_list] { file join $root $name }]
puts "synth: [llength $sources] source files"
read_rtl -top txeq -parameter FFT_POINTS=$points {*}$sources
link_design txeq

# Hold the kit cells that stand in the clock paths
# The aon gate is always open in functional mode and would otherwise be dropped.
set clock_cells [get_cells {u_clkctl.*.u_icg u_clkctl.*.u_mux}]
puts "synth: [llength $clock_cells] clock gate and mux cells held"
set_dont_touch $clock_cells

# Clock gating of the register banks that load under an enable
# Each bank of at least -gating_min_bits bits behind one enable takes an
# integrated clock gate in place of its recirculating multiplexer. Synthesis
# builds the gate's enable from every term that loads the bank, its
# synchronous resets included. The clock controllers, which run on the port
# clocks ahead of the root gates, and the synchronizers get none. The gates'
# SE pins are tied low here; layout joins them to the scan_en tree.
set gating_args {}
if {[dict get $options -gating]} {
    set gating_args [list -min_bits [dict get $options -gating_min_bits]]
    if {[dict get $options -gating_max_bits] > 0} {
        lappend gating_args -max_bits [dict get $options -gating_max_bits]
    }
    set_clock_gating -except {u_clkctl.* u_clkctl/*} {*}$gating_args
    puts "synth: clock gating on, $gating_args"
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff [file join $root [dict get $options -sdc]]

# Synthesize, with the stages that guide the equivalence checker
set stage_args {}
if {[dict get $options -stages]} {
    file delete -force $out/stages
    set stage_args [list -stages $out/stages]
}
synthesize {*}$stage_args

# Write the hints that lead the equivalence checker through the clock gates
if {[dict get $options -gating]} {
    file delete -force $out/hints
    write_hints $out/hints
}

# Write the netlist, the reference for the checker and the reports
write_netlist -flat -paths $out/txeq.v
write_reference -findings $out/reference.findings $out/reference.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/checks.txt
report_cell_usage > $out/cell_usage.txt
write_register_record -flat $out/registers.tsv

# Count cells by unit from the flat names
set counts [dict create]
foreach name [concat [lmap unit $units { string cat u_ $unit }] rest total] { dict set counts $name 0 }
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit rest
    if {[regexp {^u_([a-z]+)[./]} $name -> prefix] && $prefix in $units} { set unit u_$prefix }
    dict incr counts $unit
    dict incr counts total
}
set handle [open $out/cells.txt w]
puts $handle "# FFT_POINTS=$points"
dict for {name count} $counts {
    puts $handle [format "%-8s %7d" $name $count]
    puts [format "synth: %-8s %7d cells" $name $count]
}
close $handle
puts "synth: worst setup slack [worst_slack -max] ps"

# Write the equivalence job, run from the parent folder
# An x in the RTL lets any value pass there, so the job then treats the golden's x as a don't-care.
set handle [open $out/reference.findings]
set findings [read $handle]
close $handle
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\s} $findings]} { set golden_x dont_care }
set here [file tail $out]
set handle [open $out/equiv.yaml w]
puts $handle "input_paths:"
puts $handle "  - \['$here/reference.v', '$here/reference.v.boxes'\]"
puts $handle "  - \['$here/txeq.v', '$here/reference.v.boxes'\]"
puts $handle "verilog_design1_top: 'txeq'"
puts $handle "verilog_design2_top: 'txeq'"
puts $handle "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $handle "mode: replace"
puts $handle "golden_x: $golden_x"
puts $handle "coarse_cells: true"
puts $handle "clock: \['dsp_clk', 'dac_clk', 'pclk', 'scan_clk'\]"
puts $handle "control_rule: off"
# With clock gating the hints folder holds the stages, and the job reads each gate as the enable of its bank
if {[dict get $options -gating]} {
    puts $handle "hints: \['$here/hints'\]"
    puts $handle "clock_gates: as_enables"
} else {
    puts $handle "hints: \['$here/stages'\]"
}
puts $handle "threads: [dict get $options -threads]"
puts $handle "budget_wall_s: 3600"
puts $handle "report_json: '$here/equiv.json'"
close $handle
puts "synth: equivalence job $out/equiv.yaml (golden_x $golden_x)"
