# ------------------------------------------------------------------------------
# capture_faults.tcl : gate enable faults of a scan netlist
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

run_check "CAPTURE FAULTS" {

set netlist [need_env CHECK_NETLIST]
set folder  [need_env CAPTURE_DIR]
set block   [read_netlist $netlist mullein_hil]
puts "netlist: $netlist"
puts [format "%-34s %-28s %-26s %s" target measured limit verdict]

# ------------------------------------------------------------------ register gates

set gate_insts [register_gates $block]
set gate_count [llength $gate_insts]
report_target "register gates" $gate_count "> 0" [expr {$gate_count > 0}]
if {$gate_count == 0} {
  error "no register gate in $netlist"
}

set owner      [dict create]
set gates      {}
set cascaded   {}
set stray      {}
set sources    [dict create]
foreach inst $gate_insts {
  set name [plain_name $inst]
  set index [llength $gates]
  lassign [clock_loads [[$inst findITerm GCLK] getNet]] flops below others
  foreach flop $flops {
    dict set owner $flop $index
  }
  if {[llength $below] > 0} {
    lappend cascaded $name
  }
  foreach other $others {
    lappend stray "$name: $other"
  }

  # Loads of the enable net other than this pin
  set enable [[$inst findITerm GATE] getNet]
  if {$enable eq "NULL"} {
    error "$name has no enable net"
  }
  set shared 0
  set logic 0
  foreach iterm [$enable getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} {
      continue
    }
    if {[is_clock_gate_cell [$iterm getInst]] && [[$iterm getMTerm] getName] eq "GATE"} {
      incr shared
    } else {
      incr logic
    }
  }

  set source [enable_source [$inst findITerm SCE]]
  dict incr sources $source
  set domain [expr {[is_solver_name $name] ? "solver" : "aon"}]
  lappend gates [list $index $name $domain $source [llength $flops] $shared $logic]
}

dict for {source count} $sources {
  report_note "test enable from $source: $count gates"
}
report_target "register gates behind a gate" [llength $cascaded] 0 [expr {[llength $cascaded] == 0}]
foreach name [lrange $cascaded 0 4] {
  report_note "gate behind $name"
}
report_target "gated clocks to other pins" [llength $stray] 0 [expr {[llength $stray] == 0}]
foreach item [lrange $stray 0 4] {
  report_note $item
}

# ------------------------------------------------------------------ chains
# Flop order from scan_in, as the shift bench loads it.

set chain_count [scan_port_count $block]
set chain_start {}
set flop_gate {}
set flop_rows {}
set chained [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [trace_chain $block $index]
  if {[dict get $chain error] ne ""} {
    error "chain $index: [dict get $chain error]"
  }
  lappend chain_start [llength $flop_gate]
  foreach flop [dict get $chain flops] parity [dict get $chain parities] {
    dict set chained $flop 1
    lappend flop_rows [list [llength $flop_gate] $index [plain_name $flop] $parity]
    lappend flop_gate [expr {[dict exists $owner $flop] ? [dict get $owner $flop] : -1}]
  }
}
report_target "scan chains" $chain_count 12 [expr {$chain_count == 12}]
set unchained 0
dict for {flop index} $owner {
  if {![dict exists $chained $flop]} {
    incr unchained
  }
}
report_target "gated flops on no chain" $unchained 0 [expr {$unchained == 0}]
set empty [lmap gate $gates {expr {[lindex $gate 4] == 0 ? [lindex $gate 1] : [continue]}}]
report_target "gates without a flop" [llength $empty] 0 [expr {[llength $empty] == 0}]

# ------------------------------------------------------------------ memory macros
# Read registers of the SRAM models, set by the bench before each capture.

set macros {}
foreach inst [$block getInsts] {
  switch [master_name $inst] {
    RM_IHPSG13_1P_256x16_c2_bm_bist {
      lappend macros [list [plain_name $inst] i_SRAM_1P_behavioral_bm_bist dr_r]
    }
    RM_IHPSG13_2P_512x32_c2_bm_bist {
      lappend macros [list [plain_name $inst] i_SRAM_2P_behavioral_bm_bist dr_a_r]
      lappend macros [list [plain_name $inst] i_SRAM_2P_behavioral_bm_bist dr_b_r]
    }
    default {
      if {[[$inst getMaster] isBlock]} {
        error "macro [plain_name $inst] ([master_name $inst]) has no read register model"
      }
    }
  }
}
report_target "SRAM read ports set" [llength $macros] "> 0" [expr {[llength $macros] > 0}]

# ------------------------------------------------------------------ instrumented netlist
# Each register gate's GATE pin is fed from a selector of its own, which
# passes the enable net or a stuck value. The net itself and its other
# loads stay as they are.

set text [read_text $netlist]
foreach name {fault_force fault_value fault_gate} {
  if {[regexp "\\m$name\\M" $text]} {
    error "$netlist already holds the name $name"
  }
}
if {[regexp -all {\mmodule\M} $text] != 1 || ![regexp -indices {\mmodule\s+mullein_hil\s*\([^;]*\);\n} $text header]} {
  error "$netlist is not one flat module mullein_hil"
}

set starts [instance_starts $text]
set edits {}
set assigns {}
foreach gate $gates {
  lassign $gate index name
  lassign [pin_span $text $starts $name GATE] first last
  lappend edits [list $first $last "fault_gate\[$index\]"]
  lappend assigns " assign fault_gate\[$index\] = fault_force\[$index\] ? fault_value : [string range $text $first $last] ;"
}
report_target "GATE pins given a selector" [llength $edits] $gate_count [expr {[llength $edits] == $gate_count}]

# Declarations go behind the port list, the selectors at the end
set last [string last endmodule $text]
set declarations " // Capture fault selectors, written by scripts/capture_faults.tcl\n"
append declarations " logic \[[expr {$gate_count - 1}]:0\] fault_force = '0;\n"
append declarations " logic fault_value = 1'b0;\n"
append declarations " wire \[[expr {$gate_count - 1}]:0\] fault_gate;\n"
lappend edits [list [expr {[lindex $header 1] + 1}] [lindex $header 1] $declarations]
lappend edits [list $last [expr {$last - 1}] "[join $assigns \n]\n"]
set edited [apply_edits $text $edits]

file mkdir $folder
set fd [open $folder/capture_netlist.v w]
puts -nonewline $fd $edited
close $fd

# ------------------------------------------------------------------ bench tables

set fd [open $folder/capture_gates.svh w]
puts $fd "// Written by scripts/capture_faults.tcl from [file tail $netlist]"
puts $fd "localparam int GATE_COUNT = $gate_count;"
puts $fd "localparam int FLOP_COUNT = [llength $flop_gate];"
puts $fd "localparam int CHAIN_START \[$chain_count\] = '{[join $chain_start {, }]};"
set rows {}
for {set first 0} {$first < [llength $flop_gate]} {incr first 24} {
  lappend rows "  [join [lrange $flop_gate $first [expr {$first + 23}]] {, }]"
}
puts $fd "localparam shortint FLOP_GATE \[FLOP_COUNT\] = '{\n[join $rows ",\n"]\n};"
close $fd

set fd [open $folder/capture_macros.svh w]
puts $fd "// Written by scripts/capture_faults.tcl from [file tail $netlist]"
puts $fd "localparam int READ_PORTS = [llength $macros];"
puts $fd ""
puts $fd "task automatic set_read_data(input int pattern);"
set port 0
foreach macro $macros {
  lassign $macro name core register
  puts $fd "  dut.\\$name .$core.$register = read_word(pattern, $port);"
  incr port
}
puts $fd "endtask"
close $fd

# Aimed patterns come later in the run. Until then the bench has none.
set fd [open $folder/capture_aims.svh w]
puts $fd "// Written by scripts/capture_faults.tcl: no aimed pattern"
puts $fd "function automatic int aimed_bit(input int pattern, input int place);"
puts $fd "  return -1;"
puts $fd "endfunction"
puts $fd ""
puts $fd "task automatic aim_inputs(input int pattern);"
puts $fd "endtask"
puts $fd ""
puts $fd "task automatic check_aimed_load(input int pattern);"
puts $fd "endtask"
close $fd

# Chain places and input ports, for the aimed patterns
set fd [open $folder/flops.tsv w]
puts $fd [join {place chain flop parity} \t]
foreach row $flop_rows {
  puts $fd [join $row \t]
}
close $fd

set fd [open $folder/inputs.txt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT"} {
    puts $fd [plain_name $bterm]
  }
}
close $fd

set fd [open $folder/gates.tsv w]
puts $fd [join {index gate domain test_enable flops gates_on_enable other_loads} \t]
foreach gate $gates {
  puts $fd [join $gate \t]
}
close $fd

}
