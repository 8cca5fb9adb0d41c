# Global placement hooks

# Stitch the chains first, so that the spare flops stay off them
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
