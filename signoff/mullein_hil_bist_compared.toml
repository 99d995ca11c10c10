# ==============================================================================
# mullein_hil_bist_compared.toml
# Sign-off configuration of release 1.1
# ==============================================================================

include = ["signoff/mullein_hil.limits.toml", "signoff/mullein_hil_common.toml"]
name    = "mullein_hil-bist_compared"
design  = "build/bist_compared/src/design.json"

# ---------------------------------------------------------------- files
# The ECO'd layout, and the patched RTL synthesized again as the reference.
[vars]
layout = "build/flow/orfs/results/ihp-sg13g2/mullein_hil/bist_compared"

[files]
synth = "build/bist_compared/synth/mullein_hil.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------- start
[frozen]
start  = "build/flow/orfs/results/ihp-sg13g2/mullein_hil/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*.compared$_DFFE_PN0P_"]
reason = "release 1.0's routed and hold-repaired layout, which keeps its ports, pins, outline, cells and places; the ten compare registers are the only new sinks of the clock tree"

# ---------------------------------------------------------------- ECO goals
# The plan adds one compare register and three gates to each of the ten
# wrappers, and one buffer where a shared net already drives eight loads.
# Routing again covers the nets on those cells and the router's moves of
# wires beside them.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 44                   # 41 planned, a tenth as allowance

[[goal]]
figure = "nets_rerouted"
max    = 300

# No setup or hold margin is given away: 1.0 has +0.181 and +0.042 ns.
[[goal]]
figure = "setup_slack_ns"
min    = 0.171

[[goal]]
figure = "hold_slack_ns"
min    = 0.032

# ---------------------------------------------------------------- second testbench
# The released fault runs on the patched testbench. The runs that hold one
# wrapper's commands off reach into the wrappers, which sign-off's mutant
# netlist does not keep, so they run as the project's own check.
[[extra_bench]]
top      = "mullein_hil_fault_tb"
files    = ["build/bist_compared/src/tb/memory_fault_bind.sv", "build/bist_compared/src/tb/mullein_hil_fault_tb.sv"]
plusargs = [
  "+test=trace +buffer=2 +fault_buffer=2 +stuck_at=0",
  "+test=trace +buffer=5 +fault_buffer=5 +stuck_at=1",
  "+test=bank +lane=1 +fault_lane=1",
]

# ---------------------------------------------------------------- hand-off views
# Release 1.1's abstract and timing models, beside release 1.0's in views/.
[[rebuilt]]
committed = "views/1.1/mullein_hil.lef"
built     = "build/bist_compared/views/mullein_hil.lef"

[[rebuilt]]
committed = "views/1.1/mullein_hil_*.lib"
built     = "build/bist_compared/views/mullein_hil_*.lib"
