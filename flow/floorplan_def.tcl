# ------------------------------------------------------------------------------
# floorplan_def.tcl : DEF of the floorplan for the outline checks
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
write_def $::env(RESULTS_DIR)/2_floorplan.def
