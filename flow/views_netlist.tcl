# ------------------------------------------------------------------------------
# views_netlist.tcl : routed netlists of the final tile
# ------------------------------------------------------------------------------

set views $::env(VIEW_DIR)
read_db $::env(FINAL_DB)

# ------------------------------------------------------------------ logic netlist
# Antenna diodes stay in, because the SPEF names their pins and a timer
# that reads both would otherwise drop their capacitance.

set masters [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]]
set physical [lmap master $masters {
  expr {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ? [$master getName] : [continue]}
}]
write_verilog -remove_cells $physical $views/mullein_hil.v

# ------------------------------------------------------------------ netlist with supplies
# Antenna diodes stay in, because LVS counts them, and fill cells, which
# hold no devices, are left out.

set supplied $views/mullein_hil.pg.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $supplied

# The writer declares the supply nets as wires. They are made ports, so
# that the chip connects its rails to them.
set supplies {VDD_AON VDD_SW VSS}
set channel [open $supplied r]
set text [read $channel]
close $channel
set ports [join [lmap supply $supplies {format "%s,\n    " $supply}] ""]
if {![regsub {module mullein_hil \(} $text "module mullein_hil ($ports" text]} {
  error "no module header in $supplied"
}
foreach supply $supplies {
  if {![regsub "\n wire $supply;\n" $text "\n inout $supply;\n" text]} {
    error "no wire $supply in $supplied"
  }
}
set channel [open $supplied w]
puts -nonewline $channel $text
close $channel
