# Global route hooks, release 3.2

# Give the spare setup slack back as power
# The repair at global route sizes all cells together and leaves about
# 14,000 of them faster than their paths need, 11,000 by a move to SLVT. Each
# cell on a path with slack over the margin goes back to the slowest
# threshold that keeps it, at its own size, so no footprint and no route
# changes. The margin covers the wires that detailed routing adds.
repair_timing -recover_power 100 -skip_size_down -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose

source [file join [file dirname [info script]] route_global.tcl]
