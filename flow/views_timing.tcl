# ------------------------------------------------------------------------------
# views_timing.tcl : constraints or timing model of one mode and corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] views_banner.tcl]

set views  $::env(VIEW_DIR)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

source [file join [file dirname [info script]] views_session.tcl]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {$::env(VIEW_KIND) eq "sdc"} {
  write_sdc -no_timestamp $views/mullein_hil_$mode.sdc
} else {
  set model $views/mullein_hil_${mode}_$corner.lib
  write_timing_model -library_name mullein_hil_${mode}_$corner -cell_name mullein_hil $model
  stamp_view $model "/* %s */"
}
