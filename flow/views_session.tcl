# ------------------------------------------------------------------------------
# views_session.tcl : one mode and corner of the final tile
# ------------------------------------------------------------------------------

# Sourced by the model writer and by the comparison, so that flat timing is
# read exactly as the model was. One corner only is loaded, because with
# several the model of each corner would take the slow corner's
# clock-to-output.
set libraries [dict get {slow SLOW_LIB_FILES typ TYP_VIEW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $views/mullein_hil_$corner.spef

set ::clock_tree_built 1
set constraints_dir [file dirname [file normalize $::env(VIEW_SDC)]]
set ::env(CONSTRAINTS_DIR) $constraints_dir
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
