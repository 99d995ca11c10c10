# ------------------------------------------------------------------------------
# test_enable.tcl : test_mode to the clock gates' test enables, untimed
# ------------------------------------------------------------------------------

# Every register clock gate takes test_mode at its test enable. The flow's
# constraints leave test_mode free like a scan port, but every sign-off mode
# holds it by case analysis and the tester changes it only with the clocks
# stopped, so the edge from the port to these pins is never a timing path.
# Timed, its 223 loads across the die steer repair away from the register
# paths (run g2: -0.36 ns at u_clk_sw's test enable after the tree).
set test_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend test_enables [get_pins "[string map {\\ {}} [$inst getName]]/SCE"]
  }
}
if {[llength $test_enables] == 0} {
  utl::error FLW 983 "no clock gate found for the test enable exception"
}
set_false_path -from [get_ports test_mode] -to $test_enables
utl::info FLW 984 "test_mode to [llength $test_enables] clock gate test enables left untimed"
