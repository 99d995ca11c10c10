# ==============================================================================
# mullein_hil_130-reset_tree.toml
# Sign-off of release 1.4.2, the reset change, at 130 MHz
# ==============================================================================
# Release 1.4.2 is release 1.4.1's routed tile with the reset change of
# specification section 20.4. Its RTL is release 1.4.1's with the core
# reset patch, read through the design description that make writes beside
# the patched copy.

include = ["signoff/mullein_hil_130.limits.toml", "signoff/mullein_hil_common.toml"]
design  = "build/core_reset/design.json"

# ---------------------------------------------------------------- modes at 130 MHz
[[mode]]
name = "func"
sdc  = ["constraints/mullein_hil_130_func.sdc"]

[[mode]]
name = "solver_off"
sdc  = ["constraints/mullein_hil_130_solver_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mullein_hil_shift.sdc"]

# ---------------------------------------------------------------- files
[vars]
layout = "build/flow/orfs/results/ihp-sg13g2/mullein_hil/reset_tree"

# The reference is release 1.4.2's RTL synthesized with release 1.4's
# script. The layout keeps release 1.4's cells, and the reset change ties
# the clear pins of the registers that lost their asynchronous reset and
# puts an AND gate before D where the reset became synchronous.
[files]
synth = "build/core_reset/synth/mullein_hil.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload +period_ns=7.692"

# ---------------------------------------------------------------- hand-off views
# The abstract and the timing models handed off are release 1.4.2's.
[[rebuilt]]
committed = "views/mullein_hil.lef"
built     = "build/views/mullein_hil.lef"

[[rebuilt]]
committed = "views/mullein_hil_*.lib"
built     = "build/views/mullein_hil_*.lib"

# ---------------------------------------------------------------- frozen outline
# The reset change moves, adds and resizes cells and reroutes their nets,
# so only the abstract that the chip sees is held to release 1.4.1's.
[frozen]
start  = "build/flow/orfs/results/ihp-sg13g2/mullein_hil/scan_enable/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "an ECO on release 1.4.1's routed tile, whose abstract the chip's floorplan uses"

# ---------------------------------------------------------------- goals of release 1.3
# The goals of release 1.3 at 130 MHz (specification section 19).
[[goal]]
figure = "setup_slack_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_ns"
min    = 0.03

[[goal]]
figure = "clock_latency_ns"
max    = 3.0

[[goal]]
figure = "clock_skew_ns"
max    = 0.45

[[goal]]
figure = "port_skew_ns"
max    = 0.25

[[goal]]
figure = "power_mw"
max    = 22.0
