# ------------------------------------------------------------------------------
# timing_paths.tcl : worst path and start arrival queries
# ------------------------------------------------------------------------------

proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc start_arrival {path} {
  return [get_property [lindex [get_property $path points] 0] arrival]
}
