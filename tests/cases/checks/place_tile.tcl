# ------------------------------------------------------------------------------
# place_tile.tcl : small placed layout of scan_tile.v
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../../scripts/check_lib.tcl]

set block [read_netlist [file join [file dirname [info script]] scan_tile.v] mullein_hil]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ outline

initialize_floorplan -die_area {0 0 300 200} -core_area {10.08 11.34 289.92 188.66} -site CoreSite
make_tracks

set fence_top 98.28
set region [odb::dbRegion_create $block solver]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round(10.08 * $dbu)}] [expr {round(11.34 * $dbu)}] \
  [expr {round(289.92 * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $region solver]

# ------------------------------------------------------------------ cells
# Solver cells fill the fence, clamps sit in a row just above it and the
# rest of the always-on cells near the north edge.

set solver_x 20.0
set solver_y 41.58
set clamp_x  20.0
set aon_x    20.0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[is_solver_name $name]} {
    $group addInst $inst
    if {$solver_x > 280.0} {
      set solver_x 20.0
      set solver_y [expr {$solver_y + 7.56}]
    }
    set x $solver_x
    set y $solver_y
    set solver_x [expr {$solver_x + 7.2}]
  } elseif {[string match "u_iso.*" $name]} {
    set x $clamp_x
    set y 109.62
    set clamp_x [expr {$clamp_x + 9.6}]
  } else {
    set x $aon_x
    set y 170.1
    set aon_x [expr {$aon_x + 14.4}]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------ supplies

foreach {name type} {VDD_AON POWER VDD_SW POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
foreach inst [$block getInsts] {
  set power [expr {[is_solver_name [plain_name $inst]] ? "VDD_SW" : "VDD_AON"}]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER  {$iterm connect [$block findNet $power]}
      GROUND {$iterm connect [$block findNet VSS]}
    }
  }
}

# ------------------------------------------------------------------ pins

set north_x 12.0
set ring_y [dict create ring_in 105.0 ring_out 105.0]
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {[regexp {^(ring_in|ring_out)_} $name -> side]} {
    set x [expr {$side eq "ring_in" ? 0 : 300}]
    place_pin -pin_name $name -layer Metal3 -location [list $x [dict get $ring_y $side]] -force_to_die_boundary
    dict set ring_y $side [expr {[dict get $ring_y $side] + 1.26}]
  } else {
    place_pin -pin_name $name -layer Metal2 -location [list $north_x 200] -force_to_die_boundary
    set north_x [expr {$north_x + 0.48}]
  }
}

file mkdir [file dirname [need_env CASE_DEF]]
write_def $::env(CASE_DEF)
