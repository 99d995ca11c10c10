# ------------------------------------------------------------------------------
# route_antennas.tcl : antenna diodes after global routing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] domains.tcl]

# A margin of 30% on the ratio leaves room for the longer wires that
# detailed routing draws.
repair_antennas -iterations 5 -ratio_margin 30
fence_new_cells
connect_supplies
check_placement -verbose
check_antennas
