# ------------------------------------------------------------------------------
# clock_gates.tcl : register clock gates at their groups' centres
# ------------------------------------------------------------------------------

# Each gate goes to the mean position of the clock pins that it drives,
# ahead of detailed placement, so that its subtree is short and even.
# The solver's supply gate u_clk_sw feeds the whole fence from the
# boundary and stays where the floorplan put it.
set block [ord::get_db_block]
set moved 0
set spread {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match "u_clk_sw*" [$inst getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    utl::error FLW 980 "clock gate [$inst getName] drives no net"
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} {
    utl::error FLW 981 "clock gate [$inst getName] clocks no register"
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $sinks - [$box getDX] / 2}]
  set y [expr {$sum_y / $sinks - [$box getDY] / 2}]
  lappend spread [expr {hypot($x - [$box xMin], $y - [$box yMin]) / [$block getDbUnitsPerMicron]}]
  $inst setLocation $x $y
  incr moved
}
if {$moved > 0} {
  utl::info FLW 982 [format "%d clock gates moved to their registers' centres, by %.1f um at most" \
    $moved [tcl::mathfunc::max {*}$spread]]
}
