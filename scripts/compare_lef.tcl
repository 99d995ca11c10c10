# ------------------------------------------------------------------------------
# compare_lef.tcl : pins and outline of two abstracts
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

# Reads the one macro of a LEF file into a dict: name, size, origin and
# pins, each pin with direction, use and its sorted shapes. Any line that
# is not understood stops the check.
proc read_abstract {path} {
  set channel [open [need_file $path] r]
  set lines [split [read $channel] \n]
  close $channel

  set macro [dict create name "" size "" origin "0.0000 0.0000" stated {} pins {}]
  set macros 0
  set context top
  set pin ""
  set layer ""
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -inline -all {\S+} [regsub {#.*$} $line {}]]
    if {[llength $words] == 0} {
      continue
    }
    set key [lindex $words 0]
    set closed [expr {[lindex $words end] eq ";"}]
    set known 1
    switch -- $context {
      top {
        if {$key eq "UNITS" && [llength $words] == 1} {
          set context units
        } elseif {$key eq "MACRO" && [llength $words] == 2} {
          incr macros
          dict set macro name [lindex $words 1]
          set context macro
        } elseif {$key eq "END" && [lindex $words 1] eq "LIBRARY"} {
          set context done
        } elseif {$key in {VERSION BUSBITCHARS DIVIDERCHAR NAMESCASESENSITIVE} && $closed} {
          # read, not compared
        } else {
          set known 0
        }
      }
      units {
        if {$key eq "END" && [lindex $words 1] eq "UNITS"} {
          set context top
        } elseif {!$closed} {
          set known 0
        }
      }
      macro {
        if {$key eq "SIZE" && [llength $words] == 5 && [lindex $words 2] eq "BY" && $closed} {
          dict set macro size "[number [lindex $words 1]] x [number [lindex $words 3]]"
        } elseif {$key eq "ORIGIN" && [llength $words] == 4 && $closed} {
          dict set macro origin "[number [lindex $words 1]] [number [lindex $words 2]]"
          dict set macro stated origin
        } elseif {$key eq "PIN" && [llength $words] == 2} {
          set pin [lindex $words 1]
          if {[dict exists $macro pins $pin]} {
            error "line $number of $path: pin $pin a second time"
          }
          dict set macro pins $pin [dict create direction - use SIGNAL shapes {}]
          set context pin
        } elseif {$key eq "OBS" && [llength $words] == 1} {
          set context obstruction
        } elseif {$key eq "END" && [lindex $words 1] eq [dict get $macro name]} {
          set context top
        } elseif {$key in {CLASS FOREIGN SYMMETRY SITE PROPERTY EEQ} && $closed} {
          # read, not compared
        } else {
          set known 0
        }
      }
      pin {
        if {$key eq "DIRECTION" && $closed} {
          dict set macro pins $pin direction [join [lrange $words 1 end-1]]
        } elseif {$key eq "USE" && [llength $words] == 3 && $closed} {
          dict set macro pins $pin use [lindex $words 1]
        } elseif {$key eq "PORT" && [llength $words] == 1} {
          set layer ""
          set context port
        } elseif {$key eq "END" && [lindex $words 1] eq $pin} {
          set context macro
        } elseif {([string match ANTENNA* $key] || $key in {SHAPE TAPERRULE MUSTJOIN NETEXPR}) && $closed} {
          # read, not compared
        } else {
          set known 0
        }
      }
      port {
        if {$key eq "LAYER" && $closed} {
          set layer [lindex $words 1]
        } elseif {$key in {RECT POLYGON VIA} && $closed && $layer ne ""} {
          set shape [shape_text $layer [lrange $words 1 end-1]]
          if {$shape eq ""} {
            set known 0
          } else {
            dict set macro pins $pin shapes [concat [dict get $macro pins $pin shapes] [list $shape]]
          }
        } elseif {$key eq "CLASS" && $closed} {
          # read, not compared
        } elseif {$key eq "END" && [llength $words] == 1} {
          set context pin
        } else {
          set known 0
        }
      }
      obstruction {
        if {$key eq "END" && [llength $words] == 1} {
          set context macro
        } elseif {$key ni {LAYER RECT POLYGON VIA} || !$closed} {
          set known 0
        }
      }
      done {
        set known 0
      }
    }
    if {!$known} {
      error "unparsed line $number of $path: '[string trim $line]'"
    }
  }
  if {$macros != 1} {
    error "$path holds $macros macros, not one"
  }
  if {$context ni {top done}} {
    error "$path ends inside a $context block"
  }
  if {[dict get $macro size] eq ""} {
    error "$path gives no SIZE for [dict get $macro name]"
  }
  dict for {name pin} [dict get $macro pins] {
    dict set macro pins $name shapes [lsort [dict get $pin shapes]]
  }
  return $macro
}

proc number {text} {
  if {![string is double -strict $text]} {
    error "'$text' is not a number"
  }
  return [format %.4f $text]
}

# A rectangle is kept with its corners ordered, so that two writers of the
# same box agree. Returns an empty string for a shape that is not numbers.
proc shape_text {layer values} {
  if {[lindex $values 0] eq "MASK"} {
    set values [lrange $values 2 end]
  }
  if {[catch {set numbers [lmap value $values {number $value}]}]} {
    return ""
  }
  if {[llength $numbers] == 4} {
    lassign $numbers x0 y0 x1 y1
    set numbers [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    set numbers [lmap value $numbers {format %.4f $value}]
  } elseif {[llength $numbers] < 4 || [llength $numbers] % 2} {
    return ""
  }
  return "$layer $numbers"
}

proc some {names} {
  set names [lsort $names]
  if {[llength $names] > 4} {
    return "[join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more"
  }
  return [join $names {, }]
}

run_check "PINS RECORD" {

set built_file     [need_env PINS_LEF]
set reference_file [need_env PINS_REFERENCE]
set built     [read_abstract $built_file]
set reference [read_abstract $reference_file]
puts "abstract:  $built_file"
puts "reference: $reference_file"
puts [format "%-34s %-28s %-26s %s" target measured limit verdict]

# ------------------------------------------------------------------ outline

foreach {label key} {"macro name" name "size (um)" size "origin (um)" origin} {
  report_target $label [dict get $built $key] [dict get $reference $key] \
    [expr {[dict get $built $key] eq [dict get $reference $key]}]
}
foreach {label abstract} [list abstract $built reference $reference] {
  if {"origin" ni [dict get $abstract stated]} {
    report_note "the $label states no ORIGIN, which is 0 0 in LEF"
  }
}

# ------------------------------------------------------------------ pin names

set built_pins     [dict get $built pins]
set reference_pins [dict get $reference pins]
foreach {label supply} {"signal pins" 0 "supply pins" 1} {
  set wanted [lmap name [dict keys $reference_pins] {
    expr {([dict get $reference_pins $name use] in {POWER GROUND}) == $supply ? $name : [continue]}
  }]
  set have [lmap name [dict keys $built_pins] {
    expr {([dict get $built_pins $name use] in {POWER GROUND}) == $supply ? $name : [continue]}
  }]
  set missing [lmap name $wanted {expr {$name in $have ? [continue] : $name}}]
  set extra   [lmap name $have {expr {$name in $wanted ? [continue] : $name}}]
  report_target $label "[expr {[llength $wanted] - [llength $missing]}] of [llength $wanted], [llength $extra] more" \
    "[llength $wanted], no other" [expr {[llength $missing] == 0 && [llength $extra] == 0}]
  if {[llength $missing] > 0} {
    report_note "missing: [some $missing]"
  }
  if {[llength $extra] > 0} {
    report_note "not in the reference: [some $extra]"
  }
}

# ------------------------------------------------------------------ pin kinds and shapes

set common [lmap name [dict keys $reference_pins] {expr {[dict exists $built_pins $name] ? $name : [continue]}}]
foreach key {direction use} {
  set differ [lmap name $common {
    expr {[dict get $built_pins $name $key] eq [dict get $reference_pins $name $key] ? [continue] :
          "$name ([dict get $built_pins $name $key], reference [dict get $reference_pins $name $key])"}
  }]
  report_target "pin ${key}s" "[llength $differ] differ" 0 [expr {[llength $differ] == 0}]
  if {[llength $differ] > 0} {
    report_note "differ: [some $differ]"
  }
}

# Layers and rectangles of each pin. The supply pins hold the TopMetal1
# straps on which the feed points lie.
foreach {label supply} {"signal pin shapes" 0 "supply pin shapes" 1} {
  set differ {}
  set shapes 0
  set layers {}
  foreach name $common {
    if {([dict get $reference_pins $name use] in {POWER GROUND}) != $supply} {
      continue
    }
    set wanted [dict get $reference_pins $name shapes]
    incr shapes [llength $wanted]
    lappend layers {*}[lmap shape $wanted {lindex $shape 0}]
    if {[dict get $built_pins $name shapes] ne $wanted} {
      lappend differ $name
    }
  }
  report_target $label "[llength $differ] pins differ" 0 [expr {[llength $differ] == 0}]
  report_note "$shapes rectangles in the reference on [join [lsort -unique $layers] {, }]"
  foreach name [lrange [lsort $differ] 0 3] {
    set only_built     [lmap shape [dict get $built_pins $name shapes] {
      expr {$shape in [dict get $reference_pins $name shapes] ? [continue] : $shape}
    }]
    set only_reference [lmap shape [dict get $reference_pins $name shapes] {
      expr {$shape in [dict get $built_pins $name shapes] ? [continue] : $shape}
    }]
    report_note "$name: abstract [some $only_built], reference [some $only_reference]"
  }
}

}
