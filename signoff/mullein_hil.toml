# ==============================================================================
# mullein_hil.toml
# Sign-off configuration of the tile
# ==============================================================================

include = ["signoff/mullein_hil.limits.toml", "signoff/mullein_hil_common.toml"]
design  = "design.json"

# ---------------------------------------------------------------- files
# A saved layout is judged with -D layout=FOLDER.
[vars]
layout = "build/flow/orfs/results/ihp-sg13g2/mullein_hil/base"

[files]
synth = "$layout/1_2_yosys.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------- hand-off views
# The abstract and the timing models are committed; make views rebuilds them.
[[rebuilt]]
committed = "views/mullein_hil.lef"
built     = "build/views/mullein_hil.lef"

[[rebuilt]]
committed = "views/mullein_hil_*.lib"
built     = "build/views/mullein_hil_*.lib"

# ---------------------------------------------------------------- second testbench
# Memory faults and a pin check bound into the macro models, which the main testbench cannot reach
[[extra_bench]]
top      = "mullein_hil_fault_tb"
files    = ["tb/memory_fault_bind.sv", "tb/mullein_hil_fault_tb.sv"]
plusargs = [
  "+test=trace +buffer=2 +fault_buffer=2 +stuck_at=0",
  "+test=trace +buffer=5 +fault_buffer=5 +stuck_at=1",
  "+test=bank +lane=1 +fault_lane=1",
]
