# ------------------------------------------------------------------------------
# final_report.tcl : timing, area and checks of the routed tile
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# ------------------------------------------------------------------ timing

puts "timing: slow and fast corners, extracted parasitics"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3

# ------------------------------------------------------------------ area

report_design_area
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
puts [format "area: %d cells, %.0f um2 without fill" $cells $cell_area]

# ------------------------------------------------------------------ checks

check_antennas
foreach name {VDD_AON VDD_SW VSS} {
  check_power_grid -net $name -dont_require_terminals
}
