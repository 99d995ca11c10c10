# ==============================================================================
# mullein_hil_common.toml
# Sign-off settings of the tile, beside its limits
# ==============================================================================

# aclk is clk divided by two outside the tile, with coincident rising edges.
related_clocks = [["clk", "aclk"]]

# ---------------------------------------------------------------- ports
# Scan ports carry half a period in the functional modes too: chains 0 to 10
# shift on clk and chain 11 on aclk, and the chip ties them off in use.
[[timing.port]]
name       = "scan_*"
modes      = ["func", "solver_off"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["hub_in_data[126]", "hub_in_data[127]", "s_axi_wdata[19]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "step tag bits 13 and 12 reach no register because stamps and trace entries carry the low 12 and 8 bits; write data bits 19, 23 and 24 to 31 fall in no register field"

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func", "solver_off"]
reason = "outside reset pins, each sampled by its own two-flop synchronizer (u_rst_core on clk, u_rst_axi on aclk) whose output drives the domain's asynchronous resets"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "with test_mode set each internal reset follows its pin through the synchronizer's bypass mux, and the tester holds both pins inactive while the chains shift"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL declares the scan ports with outputs tied low"

# ---------------------------------------------------------------- power
# Feed points stand for the TopMetal2 taps on the TopMetal1 straps below them,
# in die coordinates (um). The core runs from (10.08, 11.34) to (2245.92, 1504.44)
# and the solver region from the core's south edge to y = 865.62. Each point is
# the planned tap moved onto the nearest TopMetal1 strap of its own net:
#   VDD_AON  x at 1/8, 3/8, 5/8, 7/8 of the core width, at the strip's mid-height
#   VDD_SW   the centres of the solver region's quadrants
#   VSS      x at 1/6, 1/2, 5/6, at the strip's and the solver region's mid-heights
[power.sources]
VDD_AON = [
  ["TopMetal1",  280.18, 1185.03],
  ["TopMetal1",  900.50, 1185.03],
  ["TopMetal1", 1365.74, 1185.03],
  ["TopMetal1", 1986.06, 1185.03],
]
VDD_SW = [
  ["TopMetal1",  590.34,  224.91],
  ["TopMetal1", 1675.90,  224.91],
  ["TopMetal1",  590.34,  652.05],
  ["TopMetal1", 1675.90,  652.05],
]
VSS = [
  ["TopMetal1",  415.26, 1185.03],
  ["TopMetal1", 1190.66, 1185.03],
  ["TopMetal1", 1810.98, 1185.03],
  ["TopMetal1",  415.26,  438.48],
  ["TopMetal1", 1113.12,  438.48],
  ["TopMetal1", 1888.52,  438.48],
]
