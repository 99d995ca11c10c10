# ------------------------------------------------------------------------------
# bank_straps.tcl : supply of the coefficient banks
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set rails {VDD! VDD_SW VDDARRAY! VDD_SW VSS! VSS}

set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
    continue
  }
  foreach {pin net} $rails {
    set iterm [$inst findITerm $pin]
    $iterm connect [$block findNet $net]
    $iterm setSpecial
    incr joined
  }
}
utl::info FLW 960 "bank supply pins joined to their nets: $joined"
