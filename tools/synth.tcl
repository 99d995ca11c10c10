# ------------------------------------------------------------------------------
# synth.tcl : gate netlist of the tile
# ------------------------------------------------------------------------------

set root    $::env(PROJECT_ROOT)
set out_dir $::env(SYNTH_OUT)
set top     $::env(DESIGN_NAME)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ------------------------------------------------------------------ sources
# The file list is the one of design.json unless SYNTH_RTL names others.

if {[info exists ::env(SYNTH_RTL)] && $::env(SYNTH_RTL) ne ""} {
  set rtl_files $::env(SYNTH_RTL)
} else {
  set fd [open $root/design.json]
  set description [read $fd]
  close $fd
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> listed]} {
    error "design.json holds no file list"
  }
  set rtl_files {}
  foreach name [regexp -all -inline {"[^"]+"} $listed] {
    lappend rtl_files $root/[string trim $name {"}]
  }
}

# ------------------------------------------------------------------ libraries
# Standard cells first, since the first library sets the units.

set_thread_count 8

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# ------------------------------------------------------------------ cells
# Scan flops stay out, because the layout flow swaps them in after the
# floorplan. The clock gates and the clamps are instantiated and kept.

set_dont_use {
  sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------ design

set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $top -unit_per_file {*}$parameters $rtl_files

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The switched domain stays one module, so no logic crosses its border
# and every cell inside keeps the instance path as its prefix.
set_keep_hierarchy solver_core

link_design
set kept [concat [get_cells -quiet u_iso.*] [get_cells -quiet u_clk_sw.*] [get_cells -quiet u_rst_*.u_bypass]]
if {[llength $kept] == 0} {
  error "no clamp or clock gate cells found under u_iso and u_clk_sw"
}
set gates [get_cells -quiet *.u_icg]
puts "register clock gates: [llength $gates]"
set kept [concat $kept $gates]
set_dont_touch $kept
puts "kept cells: [llength $kept]"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------ build

synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt

file mkdir $out_dir
write_netlist -flat -paths $out_dir/$top.v
write_cell_counts -netlist $out_dir/$top.v -top $top \
  -macro_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
  $out_dir/counts.txt

# ------------------------------------------------------------------ counts
# logic_cells leaves out buffers and tie cells, as the size limit does.

set fd [open $out_dir/counts.txt]
set counts [read $fd]
close $fd
set synth_cells 0
set logic_cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach {- count area name} [regexp -all -line -inline {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $counts] {
  if {$name eq "cells"} {
    continue
  }
  incr synth_cells $count
  if {![regexp {^sg13g2_(buf_|tie)} $name]} {
    incr logic_cells $count
  }
  if {[string match "RM_IHPSG13_*" $name]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^sg13g2_(s?dfrbp|sdfbbp)} $name]} {
    incr flops $count
  }
}
if {$synth_cells == 0} {
  error "no cell counts found in $out_dir/counts.txt"
}
set fd [open $out_dir/cells.txt w]
puts $fd [format "%-16s %10d" synth_cells $synth_cells]
puts $fd [format "%-16s %10d" logic_cells $logic_cells]
puts $fd [format "%-16s %10d" flops $flops]
puts $fd [format "%-16s %10.0f" cell_area_um2 $cell_area]
puts $fd [format "%-16s %10.0f" macro_area_um2 $macro_area]
close $fd
puts "cell counts: synth_cells $synth_cells, logic_cells $logic_cells, flops $flops"
