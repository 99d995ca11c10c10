# ==============================================================================
# mullein_hil_grade_115.sdc
# Speed grade of the requirements: core clock 115 MHz
# ==============================================================================
# The outside delays are the requirements' shares of the period that each
# interface's clock gives (hub 65%, ring 45%, register port 50% of aclk).

set clk_period  8.695
set aclk_period [expr {2 * $clk_period}]

set hub_delay  [expr {0.65 * $clk_period}]
set ring_delay [expr {0.45 * $clk_period}]
set axi_delay  [expr {0.50 * $aclk_period}]
