# ------------------------------------------------------------------------------
# two_tile_top.tcl : ring hop between two tile models
# ------------------------------------------------------------------------------

set views   $::env(TWO_TILE_VIEWS)
set results $::env(TWO_TILE_DIR)
set cases   $::env(TWO_TILE_CASE)
set mode    $::env(TWO_TILE_MODE)
set corner  $::env(TWO_TILE_CORNER)
set model   $views/mullein_hil_${mode}_$corner.lib
if {[info exists ::env(TWO_TILE_MODEL)]} {
  set model $::env(TWO_TILE_MODEL)
}
file mkdir $results

foreach file [list $model $views/mullein_hil.lef $cases/two_tile.v $cases/two_tile.sdc] {
  if {![file readable $file]} {
    puts "TWO TILE FAIL (no input $file)"
    exit 2
  }
}

# ------------------------------------------------------------------ top of two models

read_lef $::env(TECH_LEF)
read_lef $views/mullein_hil.lef
read_liberty $model
read_verilog $cases/two_tile.v
link_design two_tile

set endpoints [lsort -dictionary [lmap pin [get_pins tile_b/ring_in_*] {get_full_name $pin}]]
if {[llength $endpoints] != 65} {
  puts "TWO TILE FAIL ([llength $endpoints] ring inputs on tile_b, expected 65)"
  exit 2
}

# ------------------------------------------------------------------ one path
# The worst path into one ring input of tile_b, split at tile_a's ring
# output: tile_a's part is the model's clock-to-output arc with the chip's
# derate, and tile_b's part is the model's setup or hold time. A report
# that does not hold every line stops the run.

proc unparsed {pin check line report} {
  puts "TWO TILE FAIL (unparsed report of $pin $check, no $line line)\n$report"
  exit 2
}

proc split_path {pin delay} {
  set check [dict get {max setup min hold} $delay]
  # The report runs in a scope of its own, so its words are filled in here.
  with_output_to_variable report \
    [list report_checks -to [get_pins $pin] -path_delay $delay -format full -digits 4 -fields {slew cap}]
  if {[string match "*No paths found*" $report]} {
    return [list none none none none]
  }

  set number {(-?[0-9]+\.[0-9]+)}
  set edge {[\^v]}
  if {![regexp "\n\\s*$number\\s+$number\\s+$number\\s+$number $edge (tile_a/ring_out_\\S+) \\(" $report \
         -> load slew tile_a_part arrival source]} {
    unparsed $pin $check launch $report
  }
  if {![regexp "\n\\s+$number\\s+$number\\s+library $check time\n" $report -> library]} {
    unparsed $pin $check "library $check time" $report
  }
  if {![regexp "\n\\s+$number\\s+slack \\((MET|VIOLATED)\\)" $report -> slack]} {
    unparsed $pin $check slack $report
  }

  # The timer lists setup as a gain of the required time, so its sign turns.
  set tile_b_part [expr {$check eq "setup" ? -$library : $library}]
  return [list $slack $source $tile_a_part $tile_b_part]
}

# ------------------------------------------------------------------ both grades
# The models are written at 130 MHz, and the same models are timed at
# 115 MHz as well, where only the period changes.

set rows {}
foreach {grade period} {130 7.692 115 8.695} {
  set clk_period $period
  read_sdc $cases/two_tile.sdc
  foreach pin $endpoints {
    foreach delay {max min} {
      lassign [split_path $pin $delay] slack source tile_a_part tile_b_part
      set port [string range $pin [string length tile_b/] end]
      set slew_rise [get_property [get_pins $pin] slew_${delay}_rise]
      set slew_fall [get_property [get_pins $pin] slew_${delay}_fall]
      set load [get_property [get_lib_pins */mullein_hil/$port] capacitance]
      lappend rows [join [list $mode $corner $grade [dict get {max setup min hold} $delay] $port $source \
        $slack $tile_a_part $tile_b_part $slew_rise $slew_fall $load] \t]
    }
  }
}

set channel [open $results/top_${mode}_$corner.tsv w]
puts $channel [join $rows \n]
close $channel
puts "two tiles $mode $corner: [llength $rows] paths written"

# ------------------------------------------------------------------ limits at the hop
# tile_a's ring outputs against their capacitance limit and tile_b's ring
# inputs against their slew limit, as the chip's electrical check reads
# them. Every violating line is written, or one row that says none.

with_output_to_variable report [list report_check_types -max_capacitance -max_slew -violators -digits 4]
set limits {}
set kind ""
foreach line [split $report \n] {
  if {[regexp {^max (slew|capacitance)$} [string trim $line] -> kind]} {
    continue
  }
  if {[string match "*VIOLATED*" $line]} {
    if {$kind eq "" ||
        ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin limit value]} {
      puts "TWO TILE FAIL (unparsed limit line: $line)"
      exit 2
    }
    lappend limits [join [list $mode $corner $kind $pin $limit $value] \t]
  }
}
if {[llength $limits] == 0} {
  lappend limits [join [list $mode $corner none - - -] \t]
}
set channel [open $results/limits_${mode}_$corner.tsv w]
puts $channel [join $limits \n]
close $channel
