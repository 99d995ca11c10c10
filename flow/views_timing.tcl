# ------------------------------------------------------------------------------
# views_timing.tcl : constraints or timing model of one mode and corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] views_banner.tcl]

set views  $::env(VIEW_DIR)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# One corner only is loaded, because with several the model of each
# corner would take the slow corner's clock-to-output.
set libraries [dict get {slow SLOW_LIB_FILES typ TYP_VIEW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $views/mullein_hil_$corner.spef

set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) [file dirname [file normalize $::env(VIEW_SDC)]]
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {$::env(VIEW_KIND) eq "sdc"} {
  write_sdc -no_timestamp $views/mullein_hil_$mode.sdc
} else {
  set model $views/mullein_hil_${mode}_$corner.lib
  write_timing_model -library_name mullein_hil_${mode}_$corner -cell_name mullein_hil $model
  stamp_view $model "/* %s */"
}
