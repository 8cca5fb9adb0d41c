# Final figures on extracted wires

source [file join [file dirname [info script]] route_figures.tcl]

report_stage_figures 6_final
