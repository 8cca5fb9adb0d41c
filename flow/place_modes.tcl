# Slack by mode on the placed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_DB)

# Read the mode's constraints with ideal clocks, as placement sees them
source $::env(MODE_SDC_FILE)
estimate_parasitics -placement

# Write every path within the margin, one line a path
set margin $::env(PLACE_SLACK_MARGIN)
set output [open $::env(PLACE_PATHS) w]
puts $output "mode\tcheck\tstart\tend\tstart_clock\tend_clock\tslack_ps"
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max $margin] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
    puts $output [format "%s\t%s\t%s\t%s\t%s\t%s\t%.1f" $::env(LAYOUT_MODE) $check \
      $start $end $start_clock $end_clock [get_property $path slack]]
  }
}
close $output
puts "place_modes: $::env(LAYOUT_MODE) paths within $margin ps written to $::env(PLACE_PATHS)"
