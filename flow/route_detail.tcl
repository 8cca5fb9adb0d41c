# Detailed route check

# Count the violations that the router left, and stop on any
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  error "drt: no report $drc_report"
}
set file [open $drc_report]
set text [read $file]
close $file
set violations [llength [regexp -all -inline -line {^\s*violation type} $text]]
if {$violations == 0 && [string trim $text] != ""} {
  error "drt: $drc_report lists no violation in a form that this check reads"
}
set figures [open $::env(REPORTS_DIR)/5_2_route_figures.rpt w]
puts $figures "detailed route: $violations violations"
close $figures
puts "drt: $violations violations left"
if {$violations > 0} {
  error "drt: the router left $violations violations"
}
