# ------------------------------------------------------------------------------
# scan_swap.tcl : every flop becomes a scan flop
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 940 "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set enable [port_net scan_en]

# ------------------------------------------------------------------ swap
# Each flop is made anew under its own name with the scan twin, so the
# twin's extra pins need no match in the old master. The scan input holds
# the flop's own output until the chains are stitched.

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $old_master]} {
    continue
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $old_master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  if {![dict exists $connections Q]} {
    set net [odb::dbNet_create $block "$name.scan_q"]
    [$twin findITerm Q] connect $net
    dict set connections Q $net
  }
  [$twin findITerm SCE] connect $enable
  [$twin findITerm SCD] connect [dict get $connections Q]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$swapped == 0 || $left > 0} {
  utl::error FLW 941 "scan swap: $swapped flops swapped, $left left"
}
utl::info FLW 942 "scan swap: $swapped flops are scan flops"
