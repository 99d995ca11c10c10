# ------------------------------------------------------------------------------
# views_layout.tcl : netlist and parasitics of the final tile
# ------------------------------------------------------------------------------

set views $::env(VIEW_DIR)
read_db $::env(FINAL_DB)

# ------------------------------------------------------------------ netlist

write_verilog -remove_cells [lmap master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
  expr {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} ? [$master getName] : [continue]}
}] $views/mullein_hil.v

# ------------------------------------------------------------------ parasitics
# The platform's rules hold a single model, so the three corner files
# carry the same nominal extraction.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typ fast} {
  write_spef $views/mullein_hil_$corner.spef
}
