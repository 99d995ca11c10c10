# ------------------------------------------------------------------------------
# route_repair.tcl : slew, load and fanout on global-route parasitics
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] fence_legalize.tcl]

# Long nets read lighter on placement parasitics than they route, so the
# electrical limits are repaired again once every net has a global route.
# Only slew, load and fanout are repaired here. Hold is repaired on
# extracted parasitics in the ECO stage.
estimate_parasitics -global_routing
puts "electrical limits at global route, before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

repair_design_helper

source [file join [file dirname [info script]] reset_path.tcl]
repair_reset_path 0.45 {estimate_parasitics -global_routing}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt

estimate_parasitics -global_routing
puts "timing and electrical limits at global route, after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------ antennas

source [file join [file dirname [info script]] route_antennas.tcl]
