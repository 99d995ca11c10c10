# ------------------------------------------------------------------------------
# two_tile_flat.tcl : flat ring port timing of one tile
# ------------------------------------------------------------------------------

set views   $::env(TWO_TILE_VIEWS)
set results $::env(TWO_TILE_DIR)
set mode    $::env(TWO_TILE_MODE)
set corner  $::env(TWO_TILE_CORNER)
set top_rows $results/top_${mode}_$corner.tsv
set sdc     $views/constraints/mullein_hil_130_$mode.sdc

set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach file [list $top_rows $sdc $views/mullein_hil.v $views/mullein_hil_$corner.spef {*}$::env($libraries)] {
  if {![file readable $file]} {
    puts "TWO TILE FAIL (no input $file)"
    exit 2
  }
}

# ------------------------------------------------------------------ conditions at the top
# Each ring port is timed with the load and the slew that the top gave it:
# the capacitance of tile_b's input on tile_a's output, and tile_a's output
# slew on tile_b's input. Only the 130 MHz rows are needed, because the
# period changes neither.

set channel [open $top_rows r]
set conditions {}
foreach line [split [read -nonewline $channel] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 12} {
    puts "TWO TILE FAIL (unparsed row in $top_rows: $line)"
    exit 2
  }
  lassign $fields row_mode row_corner grade check port source slack tile_a_part tile_b_part slew_rise slew_fall load
  if {$grade == 130} {
    dict set conditions $port $check [list $source $slew_rise $slew_fall $load]
  }
}
close $channel

# ------------------------------------------------------------------ flat tile
# The hand-off netlist, parasitics and constraints of the mode, as the
# views compare reads them, with the clock tree propagated.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_verilog $views/mullein_hil.v
link_design mullein_hil
read_spef $views/mullein_hil_$corner.spef

set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) [file dirname $sdc]
read_sdc $sdc
set_propagated_clock [all_clocks]

# The models carry no clock uncertainty, so the flat timing drops it too.
# The tile's derate stays, as the chip's derate applies to the models.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set mean [mean_clock_arrival clk]
set period [get_property [get_clocks clk] period]

foreach port [dict keys $conditions] {
  foreach check {setup hold} {
    lassign [dict get $conditions $port $check] source slew_rise slew_fall load
    set delay [dict get {setup max hold min} $check]
    set_input_transition -rise -$delay $slew_rise [get_ports $port]
    set_input_transition -fall -$delay $slew_fall [get_ports $port]
    if {$source ne "none"} {
      set_load -pin_load $load [get_ports [string map {tile_a/ ""} $source]]
    }
  }
}

# ------------------------------------------------------------------ tile parts
# tile_a's part is the latest (setup) or earliest (hold) arrival at its
# ring output from a register, from the clock port. tile_b's part is the
# setup or hold requirement at its ring input, seen from the clock port:
# capture edge less the port's arrival and the slack for setup, arrival
# less slack for hold, as the views compare takes them.

source [file join [file dirname [info script]] timing_paths.tcl]

set rows {}
foreach port [dict keys $conditions] {
  foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    set source [lindex [dict get $conditions $port $check] 0]

    set tile_a_part none
    set slews {none none}
    if {$source ne "none"} {
      set output [get_ports [string map {tile_a/ ""} $source]]
      set path [worst_path -to $output -path_delay $delay]
      # A path that starts at an input port is no clock-to-output arc.
      if {$path ne "" && [string first / [get_full_name [get_property $path startpoint]]] >= 0} {
        set tile_a_part [get_property [lindex [get_property $path points] end] arrival]
        set slews [lmap edge {rise fall} {get_property $output slew_${delay}_$edge}]
      }
    }

    set tile_b_part none
    set path [worst_path -from [get_ports $port] -path_delay $delay]
    if {$path ne ""} {
      set start [start_arrival $path]
      if {$check eq "setup"} {
        set tile_b_part [expr {$period - $start - [get_property $path slack]}]
      } else {
        set tile_b_part [expr {$start - [get_property $path slack]}]
      }
    }
    lappend rows [join [list $mode $corner $check $port $source $tile_a_part $tile_b_part {*}$slews $mean] \t]
  }
}

set channel [open $results/flat_${mode}_$corner.tsv w]
puts $channel [join $rows \n]
close $channel
puts "flat tile $mode $corner: [llength $rows] rows written, mean clk arrival $mean ns"
