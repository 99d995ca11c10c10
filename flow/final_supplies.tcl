# ------------------------------------------------------------------------------
# final_supplies.tcl : supply pins of the final database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] domains.tcl]

# The final stage runs global_connect after this hook. Its rules would put
# the cells that repair added inside the fence back on VDD_AON, so the
# rules are cleared once the script has joined every pin.
clear_global_connect

foreach name {VDD_AON VDD_SW VSS} {
  check_power_grid -net $name -dont_require_terminals
}
