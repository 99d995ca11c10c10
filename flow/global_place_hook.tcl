# ------------------------------------------------------------------------------
# global_place_hook.tcl : chains, test distributions and spares after placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] distributions.tcl]
source [file join [file dirname [info script]] spares.tcl]
