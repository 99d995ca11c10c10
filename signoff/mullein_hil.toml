# ==============================================================================
# mullein_hil.toml
# Sign-off configuration of the tile
# ==============================================================================

include = "signoff/mullein_hil.limits.toml"
design  = "design.json"

# aclk is clk divided by two outside the tile, with coincident rising edges.
related_clocks = [["clk", "aclk"]]

# ---------------------------------------------------------------- files
[files]
synth = "build/flow/orfs/results/ihp-sg13g2/mullein_hil/base/1_2_yosys.v"
def   = "build/flow/orfs/results/ihp-sg13g2/mullein_hil/base/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/mullein_hil/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/mullein_hil_func.sdc"]

[[mode]]
name = "solver_off"
sdc  = ["constraints/mullein_hil_solver_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mullein_hil_shift.sdc"]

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
# Feed points stand for the TopMetal2 taps on the TopMetal1 straps below them.
# Die coordinates in um, from a core of W x H at (10.08, 11.34), a solver region
# of height S at the south of the core and the always-on strip above it:
#   VDD_AON  x = 10.08 + W * (1, 3, 5, 7) / 8    y = 11.34 + S + (H - S) / 2
#   VDD_SW   x = 10.08 + W * (1, 3) / 4          y = 11.34 + S * (1, 3) / 4
#   VSS      x = 10.08 + W * (1, 3, 5) / 6       y = 11.34 + S + (H - S) / 2, and 11.34 + S / 2
# The figures below are for the planned W = 2240, H = 1490 and S = 860, and move
# with the floorplan; each x must also fall on a strap of its own net.
[power]
workload = "test=workload"

[power.sources]
VDD_AON = [
  ["TopMetal1",  290.08, 1186.34],
  ["TopMetal1",  850.08, 1186.34],
  ["TopMetal1", 1410.08, 1186.34],
  ["TopMetal1", 1970.08, 1186.34],
]
VDD_SW = [
  ["TopMetal1",  570.08,  226.34],
  ["TopMetal1", 1690.08,  226.34],
  ["TopMetal1",  570.08,  656.34],
  ["TopMetal1", 1690.08,  656.34],
]
VSS = [
  ["TopMetal1",  383.41, 1186.34],
  ["TopMetal1", 1130.08, 1186.34],
  ["TopMetal1", 1876.75, 1186.34],
  ["TopMetal1",  383.41,  441.34],
  ["TopMetal1", 1130.08,  441.34],
  ["TopMetal1", 1876.75,  441.34],
]
