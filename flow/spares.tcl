# ------------------------------------------------------------------------------
# spares.tcl : spare cell groups on a regular grid in each region
# ------------------------------------------------------------------------------

# The largest distance from any standard cell to a group of its own domain,
# derived in the specification from the wire that a change may add at the
# slow corner.
set spare_reach 200.0

# Group mix: suffix, master and tie cell of each input.
set spare_mix {
  dfrbp sg13g2_dfrbp_1       {D tie_a CLK tie_a RESET_B tie_a}
  nand2 sg13g2_nand2_1       {A tie_a B tie_a}
  nor2  sg13g2_nor2_1        {A tie_a B tie_a}
  mux2  sg13g2_mux2_1        {A0 tie_b A1 tie_b S tie_b}
  inv   sg13g2_inv_2         {A tie_b}
  buf   sg13g2_buf_2         {A tie_b}
  bufx8 sg13g2_buf_8         {A tie_b}
  dly   sg13g2_dlygate4sd3_1 {A tie_b}
}
set spare_ties {tie_a tie_b}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

# ------------------------------------------------------------------ regions
# The solver region is the fence. The always-on cells lie in the north
# band above the trace rows, the south band between the clamp rows and
# the trace rows, and the channels between the trace columns, each found
# from the keep-outs of the macros outside the fence.

set fence [lindex [[$block findRegion solver] getBoundaries] 0]
set clamps [lindex [[$block findRegion clamps] getBoundaries] 0]

set keepouts {}
set trace_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set inst [$blockage getInstance]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock] && [$box yMin] >= [$fence yMax]} {
    lappend trace_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $trace_boxes] == 0} {
  utl::error FLW 970 "no macro keep-out found above the fence"
}
set trace_bottom [tcl::mathfunc::min {*}[lmap box $trace_boxes {lindex $box 1}]]
set trace_top    [tcl::mathfunc::max {*}[lmap box $trace_boxes {lindex $box 3}]]

set regions [list \
  solver [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] \
  aon    [list [$core xMin] $trace_top [$core xMax] [$core yMax]] \
  aon    [list [$core xMin] [$clamps yMax] [$core xMax] $trace_bottom]]

set columns [lsort -integer -index 0 -unique [lmap box $trace_boxes {list [lindex $box 0] [lindex $box 2]}]]
set previous_right [$core xMin]
foreach column [concat $columns [list [list [$core xMax] [$core xMax]]]] {
  lassign $column left right
  if {$left - $previous_right > 10 * $dbu} {
    lappend regions aon [list $previous_right $trace_bottom $left $trace_top]
  }
  set previous_right [expr {max($previous_right, $right)}]
}

# ------------------------------------------------------------------ places
# Points at the tile centres of a regular grid whose tiles are at most the
# reach on each side; a point in a keep-out moves to its nearest edge.

proc free_point {x y keepouts} {
  foreach box $keepouts {
    lassign $box lx ly ux uy
    if {$x < $lx || $x >= $ux || $y < $ly || $y >= $uy} {
      continue
    }
    set moves [list [list [expr {$lx - 1}] $y] [list $ux $y] [list $x [expr {$ly - 1}]] [list $x $uy]]
    set best {}
    set best_distance inf
    foreach move $moves {
      lassign $move mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $move
      }
    }
    return [free_point {*}$best $keepouts]
  }
  return [list $x $y]
}

proc grid_points {box reach dbu} {
  lassign $box lx ly ux uy
  set columns [expr {int(ceil(double($ux - $lx) / ($reach * $dbu)))}]
  set rows    [expr {int(ceil(double($uy - $ly) / ($reach * $dbu)))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {round($lx + ($column + 0.5) * ($ux - $lx) / double($columns))}] \
                           [expr {round($ly + ($row + 0.5) * ($uy - $ly) / double($rows))}]]
    }
  }
  return $points
}

# ------------------------------------------------------------------ groups
# The cells of a group stand side by side from the point, on the row and
# site grid; detailed placement then legalizes them with the rest. A tie
# net takes a name apart from its cell's, because a parasitics file names
# nets and pins alike and would read such a net's nodes as the cell's pins.

proc make_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set spare_index(solver) 0
set spare_index(aon) 0
set spare_count 0
set solver_group [$block findGroup solver]
foreach {domain box} $regions {
  foreach point [grid_points $box $spare_reach $dbu] {
    lassign [free_point {*}$point $keepouts] x y
    set prefix [format "spare_%s_%02d" $domain $spare_index($domain)]
    incr spare_index($domain)
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

    set cells {}
    foreach tie $spare_ties {
      lappend cells $tie sg13g2_tielo {}
    }
    lappend cells {*}$spare_mix
    foreach {suffix master inputs} $cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$suffix"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      if {$domain eq "solver"} {
        $solver_group addInst $inst
      }
      if {$suffix in $spare_ties} {
        [$inst findITerm L_LO] connect [make_net $block "${prefix}_${suffix}_low"]
      }
      foreach {pin tie} $inputs {
        [$inst findITerm $pin] connect [make_net $block "${prefix}_${tie}_low"]
      }
      # A flop under dont_touch stops the tree builder, so only gates and
      # tie cells are held.
      if {$suffix ne "dfrbp"} {
        $inst setDoNotTouch 1
      }
      incr spare_count
    }
  }
}
utl::info FLW 971 "spares: $spare_index(solver) solver and $spare_index(aon) always-on groups, $spare_count cells"
