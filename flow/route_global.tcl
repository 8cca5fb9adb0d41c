# Global route figures and gate

source [file join [file dirname [info script]] route_figures.tcl]

# Count the overflowing gcells of the last global route
set overflow 0
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  set file [open $report]
  set count [llength [regexp -all -inline -line {^violation} [read $file]]]
  close $file
  puts "grt: $count congested gcells in [file tail $report]"
  set overflow [expr {max($overflow, $count)}]
}

report_stage_figures 5_1_grt
set figures [open $::env(REPORTS_DIR)/5_1_grt_figures.rpt a]
puts $figures "\nglobal route: $overflow congested gcells at most"
close $figures

# Stop before detailed routing on overflow or a clear setup miss
# A miss of up to 5% of the dsp_clk period may still close, because setup
# has come out 10 to 45 ps better after detailed routing on this kit.
set period [get_property [get_clocks dsp_clk] period]
set setup_wns [lindex [corner_slack max slow] 0]
if {$overflow > 0} {
  error "grt: $overflow congested gcells"
}
if {$setup_wns < -0.05 * $period} {
  error [format "grt: setup WNS %.1f ps at slow is more than 5%% of the period" $setup_wns]
}
puts [format "grt: no overflow, setup WNS %.1f ps at slow" $setup_wns]
