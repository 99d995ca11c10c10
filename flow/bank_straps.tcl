# ------------------------------------------------------------------------------
# bank_straps.tcl : bank straps and the VSS join at the fence
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set metal5    [$tech findLayer Metal5]
set top_metal [$tech findLayer TopMetal1]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# One via of many cuts fills the overlap of two shapes. Wide metal on
# Metal4 and Metal5 asks for two cuts at least in each via, so single-cut
# vias are not used. Cut sizes, pitches and enclosures are those of the
# technology's via rules.
set ::via_rules {
  Metal4 {Metal4 Via4 Metal5 0.19 0.29 0.05 0.05}
  Metal5 {Metal5 TopVia1 TopMetal1 0.42 0.42 0.0 0.61}
}

proc place_via {swire lower box} {
  set tech  [[ord::get_db] getTech]
  set block [ord::get_db_block]
  lassign [dict get $::via_rules $lower] bottom cut top size spacing bottom_enclosure top_enclosure
  set enclosure [expr {max($bottom_enclosure, $top_enclosure)}]
  lassign $box lx ly ux uy
  set width  [expr {($ux - $lx) / double([$block getDbUnitsPerMicron])}]
  set height [expr {($uy - $ly) / double([$block getDbUnitsPerMicron])}]
  set columns [expr {int(floor(($width - 2 * $enclosure - $size) / ($size + $spacing))) + 1}]
  set rows    [expr {int(floor(($height - 2 * $bottom_enclosure - $size) / ($size + $spacing))) + 1}]
  if {$columns < 1 || $rows < 1 || $columns * $rows < 2} {
    return 0
  }
  set name "strap_${cut}_${rows}x${columns}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer    [$tech findLayer $cut]
    $params setTopLayer    [$tech findLayer $top]
    $params setXCutSize    [um $size]
    $params setYCutSize    [um $size]
    $params setXCutSpacing [um $spacing]
    $params setYCutSpacing [um $spacing]
    $params setXBottomEnclosure [um $bottom_enclosure]
    $params setYBottomEnclosure [um $bottom_enclosure]
    $params setXTopEnclosure    [um $top_enclosure]
    $params setYTopEnclosure    [um $top_enclosure]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] STRIPE
  return [expr {$rows * $columns}]
}

proc overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  set box [list [expr {max($alx, $blx)}] [expr {max($aly, $bly)}] \
                [expr {min($aux, $bux)}] [expr {min($auy, $buy)}]]
  lassign $box lx ly ux uy
  if {$lx >= $ux || $ly >= $uy} {
    return {}
  }
  return $box
}

set switched [$block findNet VDD_SW]
set ground   [$block findNet VSS]
set fence    [lindex [[$block findRegion solver] getBoundaries] 0]
set pin_nets [list VDD! $switched VDDARRAY! $switched VSS! $ground]

# ------------------------------------------------------------------ TopMetal1 over the banks
# The switched grid stops its TopMetal1 straps above each bank. They are
# drawn down to the core edge again, since the banks block only Metal1 to
# Metal4.

set extended 0
set extensions {}
foreach net [list $switched $ground] {
  set boxes {}
  foreach box [strap_boxes $net $top_metal] {
    if {[lindex $box 3] <= [$fence yMax] + [um 1]} {
      lappend boxes $box
    }
  }
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$ly > $bottom + [um 1]} {
      odb::dbSBox_create $swire $top_metal $lx $bottom $ux $ly STRIPE
      lappend extensions [list $net [list $lx $bottom $ux $ly]]
      incr extended
    }
  }
}

# ------------------------------------------------------------------ Metal5 over the banks
# The switched grid's Metal5 straps run across the banks, but only two of
# them cross the pin ends. A 2 um strap is added over each bank midway
# in every gap of 6 um or more, taking the net of the strap below it.
# Via4 cuts then join every strap to the Metal4 supply pins of its net,
# and TopVia1 cuts to the TopMetal1 straps above.

proc bank_pins {inst pin_nets} {
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  set pins {}
  foreach {pin net} $pin_nets {
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        lappend pins [list $net [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      }
    }
  }
  return $pins
}

set straps 0
set cuts4 0
set cuts_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
    continue
  }
  set bank [$inst getBBox]
  set bank_box [list [$bank xMin] [$bank yMin] [$bank xMax] [$bank yMax]]

  set crossing {}
  foreach net [list $switched $ground] {
    foreach box [strap_boxes $net $metal5] {
      if {[set part [overlap $box $bank_box]] ne {} && [lindex $part 2] - [lindex $part 0] == [$bank dx]} {
        lappend crossing [list $net $part]
      }
    }
  }
  set crossing [lsort -integer -index {1 1} $crossing]

  set added {}
  foreach below [lrange $crossing 0 end-1] above [lrange $crossing 1 end] {
    set gap_ly [lindex $below 1 3]
    set gap_uy [lindex $above 1 1]
    if {$gap_uy - $gap_ly >= [um 6]} {
      set middle [expr {($gap_ly + $gap_uy) / 2}]
      set box [list [$bank xMin] [expr {$middle - [um 1]}] [$bank xMax] [expr {$middle + [um 1]}]]
      set swire [odb::dbSWire_create [lindex $below 0] ROUTED]
      odb::dbSBox_create $swire $metal5 {*}$box STRIPE
      lappend added [list [lindex $below 0] $box]
      incr straps
    }
  }

  set pins [bank_pins $inst $pin_nets]
  foreach entry [concat $crossing $added] {
    lassign $entry net strap
    set swire [odb::dbSWire_create $net ROUTED]
    foreach pin $pins {
      lassign $pin pin_net pin_box
      if {$pin_net eq $net && [set box [overlap $strap $pin_box]] ne {}} {
        incr cuts4 [place_via $swire Metal4 $box]
      }
    }
  }

  # The grid has its own TopVia1 cuts wherever its straps cross, so cuts
  # go only under the drawn-down TopMetal1 and on the added straps.
  foreach entry [concat $crossing $added] {
    lassign $entry net strap
    set swire [odb::dbSWire_create $net ROUTED]
    set tops [expr {$entry in $added ? [lmap box [strap_boxes $net $top_metal] {list $net $box}] : $extensions}]
    foreach top $tops {
      lassign $top top_net top_box
      if {$top_net eq $net && [set box [overlap $strap $top_box]] ne {}} {
        incr cuts_top [place_via $swire Metal5 $box]
      }
    }
  }
}
if {$straps == 0 || $cuts4 == 0 || $cuts_top == 0} {
  utl::error FLW 961 "bank straps: $straps straps, $cuts4 Via4 cuts, $cuts_top TopVia1 cuts"
}
utl::info FLW 962 "bank straps: $extended TopMetal1 straps extended, $straps Metal5 straps added, $cuts4 Via4 and $cuts_top TopVia1 cuts"

# ------------------------------------------------------------------ VSS across the fence edge
# Each always-on VSS strap that lines up with a switched one is joined to
# it on TopMetal1 across the gap that the two grids leave at the fence.

set solver_vss {}
set strip_vss {}
foreach box [strap_boxes $ground $top_metal] {
  if {[lindex $box 3] <= [$fence yMax] + [um 1]} {
    lappend solver_vss $box
  } else {
    lappend strip_vss $box
  }
}
set swire [odb::dbSWire_create $ground ROUTED]
set joined 0
foreach upper $strip_vss {
  lassign $upper lx ly ux uy
  foreach lower $solver_vss {
    if {[lindex $lower 0] == $lx && [lindex $lower 2] == $ux && [lindex $lower 3] < $ly} {
      odb::dbSBox_create $swire $top_metal $lx [lindex $lower 3] $ux $ly STRIPE
      incr joined
      break
    }
  }
}
if {$joined == 0} {
  utl::error FLW 963 "no VSS strap joins the two grids"
}
utl::info FLW 964 "VSS joined across the fence edge by $joined TopMetal1 straps"
