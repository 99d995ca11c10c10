# ------------------------------------------------------------------------------
# check_lef.tcl : LEF abstract against the final DEF
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

run_check "LEF CHECK" {

set def_file [need_env CHECK_DEF]
set lef_file [need_file [need_env CHECK_LEF]]
set config   [need_file [need_env FEED_CONFIG]]

set supplies  {VDD_AON POWER VDD_SW POWER VSS GROUND}
set top_layer TopMetal1

set block [read_layout $def_file]
set dbu   [$block getDbUnitsPerMicron]
read_lef -library $lef_file
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  error "$lef_file holds no macro [$block getName]"
}
puts "abstract: $lef_file"
puts "layout:   $def_file"
puts [format "%-34s %-28s %-26s %s" target measured limit verdict]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# A via in a port has no single layer and is named as a via.
proc box_text {box} {
  set layer [$box getTechLayer]
  set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  return "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc some {names} {
  set names [lsort $names]
  if {[llength $names] > 4} {
    return "[join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more"
  }
  return [join $names {, }]
}

# ------------------------------------------------------------------ outline

set die [$block getDieArea]
set die_size "[um [$die dx]] x [um [$die dy]] um"
set lef_size "[um [$master getWidth]] x [um [$master getHeight]] um"
report_target "outline size" $lef_size $die_size \
  [expr {$lef_size eq $die_size && [$die xMin] == 0 && [$die yMin] == 0}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  report_note "the die starts at [um [$die xMin]] [um [$die yMin]], the abstract at 0 0"
}

# ------------------------------------------------------------------ pin names and directions

set def_pins {}
foreach bterm [$block getBTerms] {
  dict set def_pins [plain_name $bterm] [list [$bterm getIoType] [$bterm getSigType]]
}
dict for {name use} $supplies {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne $use} {
    error "the layout has no $use net $name"
  }
  dict set def_pins $name [list INOUT $use]
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
}

set missing [lmap name [dict keys $def_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
set extra   [lmap name [dict keys $lef_pins] {expr {[dict exists $def_pins $name] ? [continue] : $name}}]
report_target "pin names" "[dict size $lef_pins] of [dict size $def_pins]" "those of the layout" \
  [expr {[llength $missing] == 0 && [llength $extra] == 0}]
if {[llength $missing] > 0} {
  report_note "missing: [some $missing]"
}
if {[llength $extra] > 0} {
  report_note "not in the layout: [some $extra]"
}

set wrong {}
dict for {name kind} $lef_pins {
  if {[dict exists $def_pins $name] && [dict get $def_pins $name] ne $kind} {
    lappend wrong "$name ($kind, layout [dict get $def_pins $name])"
  }
}
report_target "pin directions" "[llength $wrong] differ" 0 [expr {[llength $wrong] == 0}]
if {[llength $wrong] > 0} {
  report_note "differ: [some $wrong]"
}

# ------------------------------------------------------------------ signal pins

proc lef_shapes {master name} {
  set shapes {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_text $box]
    }
  }
  return [lsort $shapes]
}

set layer_misses {}
set moved {}
set off_edge {}
set edges {}
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {![dict exists $lef_pins $name]} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_text $box]
      set side ""
      if {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      }
      if {$side eq ""} {
        lappend off_edge $name
      } else {
        dict incr edges "$side [[$box getTechLayer] getName]"
      }
    }
  }
  set shapes [lsort $shapes]
  set lef [lef_shapes $master $name]
  if {[lsort -unique [lmap shape $shapes {lindex $shape 0}]] ne [lsort -unique [lmap shape $lef {lindex $shape 0}]]} {
    lappend layer_misses $name
  } elseif {$shapes ne $lef} {
    lappend moved $name
  }
}
report_target "signal pin layers" "[llength $layer_misses] differ" 0 [expr {[llength $layer_misses] == 0}]
if {[llength $layer_misses] > 0} {
  report_note "other layer: [some $layer_misses]"
}
report_target "signal pin positions" "[llength $moved] differ" 0 [expr {[llength $moved] == 0}]
if {[llength $moved] > 0} {
  report_note "moved: [some $moved]"
}
report_target "signal pins on the outline" "[llength $off_edge] inside" 0 [expr {[llength $off_edge] == 0}]
foreach edge [lsort [dict keys $edges]] {
  report_note "$edge: [dict get $edges $edge] pins"
}

# ------------------------------------------------------------------ supply pins
# Every TopMetal1 strap of a supply net is a port of its pin, and nothing
# else is.

set supply_found 0
set supply_layers {}
set strap_misses {}
dict for {name use} $supplies {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    continue
  }
  incr supply_found
  set lef [lef_shapes $master $name]
  lappend supply_layers {*}[lmap shape $lef {lindex $shape 0}]
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} {
        lappend straps [box_text $box]
      }
    }
  }
  if {[lsort -unique $straps] ne [lsort -unique $lef]} {
    lappend strap_misses $name
  }
}
report_target "supply pins" "$supply_found of [dict size $supplies]" "VDD_AON, VDD_SW, VSS" \
  [expr {$supply_found == [dict size $supplies]}]
set supply_layers [lsort -unique $supply_layers]
report_target "supply pin layer" [join $supply_layers] $top_layer [expr {$supply_layers eq $top_layer}]
report_target "supply ports on the straps" "[llength $strap_misses] differ" 0 [expr {[llength $strap_misses] == 0}]
if {[llength $strap_misses] > 0} {
  report_note "straps differ: [join $strap_misses {, }]"
}

# Feed points of the sign-off configuration, in um on the die.
set channel [open $config r]
set text [read $channel]
close $channel
if {![regexp {\n\[power\.sources\]\n(.*?)(\n\[|$)} $text -> sources]} {
  error "$config has no \[power.sources\] table"
}
set points 0
set off_pin {}
set net ""
foreach line [split $sources \n] {
  if {[regexp {^\s*(\w+)\s*=} $line -> net]} {
    continue
  }
  if {![regexp {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
    continue
  }
  incr points
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set inside 0
  if {[$master findMTerm $net] ne "NULL"} {
    foreach shape [lef_shapes $master $net] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set inside 1
      }
    }
  }
  if {!$inside} {
    lappend off_pin "$net ($x, $y)"
  }
}
if {$points == 0} {
  error "no feed point read from $config"
}
report_target "feed points on supply ports" "[expr {$points - [llength $off_pin]}] of $points" "all" \
  [expr {[llength $off_pin] == 0}]
if {[llength $off_pin] > 0} {
  report_note "off the pin: [some $off_pin]"
}

# ------------------------------------------------------------------ obstruction

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set expected {}
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getRoutingLevel] <= $top_level} {
    lappend expected [$layer getName]
  } else {
    lappend above [$layer getName]
  }
}
set obstructed {}
set covered {}
foreach box [$master getObstructions] {
  set layer [lindex [box_text $box] 0]
  lappend obstructed $layer
  if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend covered $layer
  }
}
set obstructed [lsort -unique $obstructed]
report_target "obstruction layers" [llength $obstructed] "[llength $expected] ([lindex $expected 0] to $top_layer)" \
  [expr {$obstructed eq [lsort $expected]}]
set missing [lmap layer $expected {expr {$layer in $obstructed ? [continue] : $layer}}]
if {[llength $missing] > 0} {
  report_note "not obstructed: [join $missing {, }]"
}
set partial [lmap layer $expected {expr {$layer in $covered ? [continue] : $layer}}]
report_target "obstruction over the outline" "[expr {[llength $expected] - [llength $partial]}] layers" \
  [llength $expected] [expr {[llength $partial] == 0}]
if {[llength $partial] > 0} {
  report_note "partly open: [join $partial {, }]"
}

set used_above {}
foreach mterm [$master getMTerms] {
  foreach shape [lef_shapes $master [$mterm getName]] {
    if {[lindex $shape 0] in $above} {
      lappend used_above "[$mterm getName] on [lindex $shape 0]"
    }
  }
}
foreach layer $obstructed {
  if {$layer in $above} {
    lappend used_above "obstruction on $layer"
  }
}
report_target "layers above $top_layer free" "[llength $used_above] shapes" 0 [expr {[llength $used_above] == 0}]
if {[llength $used_above] > 0} {
  report_note "above: [some $used_above]"
}

# ------------------------------------------------------------------ antenna figures
# An input with a gate behind it in the layout has a gate area, and every
# output a diffusion area. An input that nothing reads has neither.

set channel [open $lef_file r]
set antenna {}
set pin ""
foreach line [split [read $channel] \n] {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [lindex $words 0] in {ANTENNAGATEAREA ANTENNADIFFAREA}} {
    dict lappend antenna $pin [lindex $words 0] [lindex $words 1]
  }
}
close $channel

set gate_misses {}
set diff_misses {}
set unread {}
set largest_gate {0.0 none}
set smallest_diff {}
set input_diodes 0
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  set figures {}
  if {[dict exists $antenna $name]} {
    set figures [dict get $antenna $name]
  }
  set gate_areas [lmap {key value} $figures {expr {$key eq "ANTENNAGATEAREA" ? $value : [continue]}}]
  set diff_areas [lmap {key value} $figures {expr {$key eq "ANTENNADIFFAREA" ? $value : [continue]}}]
  if {[$bterm getIoType] eq "INPUT"} {
    set sinks 0
    if {[$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          incr sinks [$iterm isInputSignal]
        }
      }
    }
    if {$sinks == 0} {
      lappend unread $name
    }
    if {($sinks > 0) != ([llength $gate_areas] > 0)} {
      lappend gate_misses $name
    }
    foreach area $gate_areas {
      if {$area > [lindex $largest_gate 0]} {
        set largest_gate [list $area $name]
      }
    }
    incr input_diodes [expr {[llength $diff_areas] > 0}]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    if {[llength $diff_areas] == 0} {
      lappend diff_misses $name
    }
    foreach area $diff_areas {
      if {$smallest_diff eq "" || $area < [lindex $smallest_diff 0]} {
        set smallest_diff [list $area $name]
      }
    }
  }
}
report_target "input gate areas" "[llength $gate_misses] differ" 0 [expr {[llength $gate_misses] == 0}]
if {[llength $gate_misses] > 0} {
  report_note "gate area against the layout: [some $gate_misses]"
}
report_target "output diffusion areas" "[llength $diff_misses] missing" 0 [expr {[llength $diff_misses] == 0}]
if {[llength $diff_misses] > 0} {
  report_note "no diffusion area: [some $diff_misses]"
}
report_note "largest input gate area: [lindex $largest_gate 0] um2 ([lindex $largest_gate 1])"
if {$smallest_diff ne ""} {
  report_note "smallest output diffusion area: [lindex $smallest_diff 0] um2 ([lindex $smallest_diff 1])"
}
report_note "inputs with a diode (diffusion area): $input_diodes"
report_note "inputs that nothing reads: [llength $unread] ([some $unread])"

}
