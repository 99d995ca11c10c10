# ------------------------------------------------------------------------------
# views_abstract.tcl : LEF abstract of the final tile
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] views_banner.tcl]

# The abstract is written from the DEF, because the router stops with an
# internal error when it writes one from its own database.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

set abstract $::env(VIEW_DIR)/mullein_hil.lef
write_abstract_lef -bloat_occupied_layers $abstract

# ------------------------------------------------------------------ supply pins
# The chip's taps land on the TopMetal1 straps only, so each supply pin
# keeps its TopMetal1 shapes as one port. The Metal1 rails, Metal5 straps
# and via stacks are dropped, and with them the via definitions.

set channel [open $abstract r]
set lines [split [read -nonewline $channel] \n]
close $channel

set kept {}
set pin_lines {}
set pin ""
set via ""
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  set first [lindex $words 0]

  if {$via ne ""} {
    if {$first eq "END" && [lindex $words 1] eq $via} {
      set via ""
    }
    continue
  }
  if {$pin eq "" && [regexp {^VIA } $line]} {
    set via [lindex $words 1]
    continue
  }

  if {$pin eq "" && $first eq "PIN"} {
    set pin [lindex $words 1]
    set pin_lines [list $line]
    continue
  }
  if {$pin eq ""} {
    if {[string trim $line] ne "" || [string trim [lindex $kept end]] ne ""} {
      lappend kept $line
    }
    continue
  }

  lappend pin_lines $line
  if {$first ne "END" || [lindex $words 1] ne $pin} {
    continue
  }

  if {![regexp {\n\s*USE (POWER|GROUND) ;} [join $pin_lines \n]]} {
    lappend kept {*}$pin_lines
    set pin ""
    continue
  }
  set rects {}
  set layer ""
  foreach pin_line $pin_lines {
    set pin_words [regexp -inline -all {\S+} $pin_line]
    switch -- [lindex $pin_words 0] {
      LAYER   { set layer [lindex $pin_words 1] }
      PORT    { set layer "" }
      RECT    { if {$layer eq "TopMetal1"} { lappend rects [string trim $pin_line] } }
    }
  }
  if {[llength $rects] == 0} {
    error "supply pin $pin has no TopMetal1 shape"
  }
  lappend kept [lindex $pin_lines 0]
  foreach pin_line $pin_lines {
    if {[regexp {^\s*(USE|DIRECTION) } $pin_line]} {
      lappend kept $pin_line
    }
  }
  lappend kept "    PORT" "      LAYER TopMetal1 ;"
  foreach rect $rects {
    lappend kept "        $rect"
  }
  lappend kept "    END" "  END $pin"
  set pin ""
}

if {$pin ne "" || $via ne ""} {
  error "the abstract ends inside [expr {$pin ne "" ? "pin $pin" : "via $via"}]"
}
if {[lsearch -regexp $kept {^\s*VIA }] >= 0} {
  error "a kept shape refers to a dropped via definition"
}

set channel [open $abstract w]
puts $channel [join $kept \n]
close $channel
stamp_view $abstract "# %s"
