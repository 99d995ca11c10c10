# ------------------------------------------------------------------------------
# pdn.tcl : always-on and switched grids
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] domains.tcl]

# ------------------------------------------------------------------ nets

set block [ord::get_db_block]
foreach {name type} {VDD_AON POWER VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}
connect_supplies

# ------------------------------------------------------------------ domains

# The switched domain has a region of its own, without cells, 0.7 um
# taller than the fence. Its grid then owns the VSS rail on the fence edge
# and gives it vias, and the vias of its rails are not refused as they are
# in a region that holds the fenced group.
set fence [lindex [[$block findRegion solver] getBoundaries] 0]
set supply_region [odb::dbRegion_create $block solver_supply]
odb::dbBox_create $supply_region [$fence xMin] [$fence yMin] [$fence xMax] \
  [expr {[$fence yMax] + round(0.7 * [$block getDbUnitsPerMicron])}]

set_voltage_domain -name CORE -power VDD_AON -ground VSS
set_voltage_domain -name SOLVER -region solver_supply -power VDD_SW -ground VSS

# ------------------------------------------------------------------ geometry
# Metal5 straps lie between Metal1 rails, because a strap over a rail
# would block that rail's vias to TopMetal1. The always-on TopMetal1 pairs
# are centred in both channels between the trace buffers, whose rails
# reach no other strap.

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set row_height 3.78
set metal5_offset 1.89
set metal5_pitch  [expr {10 * $row_height}]

set trace_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend trace_edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }
}
set trace_edges [lsort -real -unique $trace_edges]
set channel_west [expr {([lindex $trace_edges 1] + [lindex $trace_edges 2]) / 2}]
set channel_east [expr {([lindex $trace_edges 3] + [lindex $trace_edges 4]) / 2}]
set aon_pitch  [expr {round(($channel_east - $channel_west) / 5 * 50) / 50.0}]
set aon_offset [expr {round(fmod($channel_west - $core_lx - 15.0, $aon_pitch) * 100) / 100.0}]

# ------------------------------------------------------------------ always-on grid
# TopMetal1 straps are 10 um wide in pairs about 150 um apart, which
# leaves signal tracks between them over the trace rows. The rail vias
# are kept to four cuts across, so each stack under a strap blocks two
# Metal2 and Metal4 tracks instead of twenty.

set stack_columns 4

define_pdn_grid -name aon -voltage_domains CORE
add_pdn_stripe -grid aon -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid aon -layer Metal5    -width 2.0  -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid aon -layer TopMetal1 -width 10.0 -spacing 10.0 -pitch $aon_pitch -offset $aon_offset
add_pdn_connect -grid aon -layers {Metal1 TopMetal1} -max_columns $stack_columns
add_pdn_connect -grid aon -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------ switched grid
# Pairs come every half pitch, so each gap between two banks holds one.
# Every second pair lines up with an always-on pair, so the VSS straps of
# both grids can be joined across the fence edge.

define_pdn_grid -name solver -voltage_domains SOLVER
add_pdn_stripe -grid solver -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid solver -layer Metal5    -width 2.0  -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid solver -layer TopMetal1 -width 10.0 -spacing 10.0 -pitch [expr {$aon_pitch / 2}] -offset $aon_offset
add_pdn_connect -grid solver -layers {Metal1 TopMetal1} -max_columns $stack_columns
add_pdn_connect -grid solver -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------ macro grids
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps over each
# macro pick them up and hand them to the TopMetal1 straps. A macro grid
# in the switched domain comes out empty, so the banks get theirs by
# script after the grid is built.

define_pdn_grid -name trace_macros -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid trace_macros -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid trace_macros -layers {Metal4 Metal5}
add_pdn_connect -grid trace_macros -layers {Metal5 TopMetal1}
