# ------------------------------------------------------------------------------
# route_violations.tcl : violations left in a router's report
# ------------------------------------------------------------------------------

# One "violation type" line a violation; no report counts as none, so each
# caller removes the report before it routes.
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}
