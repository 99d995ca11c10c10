# ------------------------------------------------------------------------------
# place_repair.tcl : setup repair before legalization
# ------------------------------------------------------------------------------

# The stock flow repairs no setup before the clock tree, and the buffers
# that timing-driven placement leaves on long nets (the clamp enable, the
# trace read data) are chains of the smallest cells. Repair strips and
# rebuilds them here, ahead of detailed placement.
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] test_enable.tcl]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max -digits 3
report_tns -digits 3

source [file join [file dirname [info script]] domains.tcl]
