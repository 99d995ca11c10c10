# ==============================================================================
# mullein_hil_130-scan_enable.toml
# Sign-off of release 1.4.1, the metal-only change, at 130 MHz
# ==============================================================================
# The gate test enables move to scan_en on release 1.4's routed tile. The
# design description is that of the RTL copy with eco/scan_enable.patch
# applied, which make writes beside the copy, so the testbench, the RTL
# check and the mutants judge the patched RTL. The layout is the change's
# own variant.

include = ["signoff/mullein_hil_130.limits.toml", "signoff/mullein_hil_common.toml"]
design  = "build/scan_enable/design.json"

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
layout = "build/flow/orfs/results/ihp-sg13g2/mullein_hil/scan_enable"
base   = "build/flow/orfs/results/ihp-sg13g2/mullein_hil/eco"

# The change is a test-mode change: with scan_en and test_mode held at 0,
# as [[inserted]] holds them, every register gate keeps its functional
# enable before and after it. The reference is therefore release 1.4's
# synthesized netlist, whose structure the metal-only change keeps and
# which release 1.4's own sign-off proves against rtl/. The patched RTL
# synthesized again restructures lane 1's multiplier, and the proof then
# leaves its registers undecided.
[files]
synth = "$base/1_2_yosys.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload +period_ns=7.692"

# ---------------------------------------------------------------- hand-off views
# Release 1.4.1's abstract and timing models stay in views/1.4.1, built by
# make views VIEW_VARIANT=scan_enable VIEW_SOURCE=$(SCAN_ENABLE_RESULTS)
# VIEW_GDS=$(SCAN_ENABLE_GDS) VIEWS=build/views141.
[[rebuilt]]
committed = "views/1.4.1/mullein_hil.lef"
built     = "build/views141/mullein_hil.lef"

[[rebuilt]]
committed = "views/1.4.1/mullein_hil_*.lib"
built     = "build/views141/mullein_hil_*.lib"

# ---------------------------------------------------------------- frozen base
# Every cell of release 1.4 stays where it is, and only the masks that the
# specification names for a change (Metal1, Via1, Metal2, Via2, Metal3) may
# differ. The check compares the wires, vias and fill of the layers listed
# here, so these are the layers above the named masks, which stay those of
# release 1.4.
[frozen]
start  = "$base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "a metal-only change on the base layers of release 1.4, which the chip's wafers carry"

# ---------------------------------------------------------------- goals of release 1.4.1
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4

# Release 1.4 at this grade (layout p15b, sign-off's subset run): setup
# +0.101 ns, hold +0.055 ns, largest mean clock arrival 2.603 ns, clock skew
# 0.348 ns, port register skew 0.238 ns, workload power 19.73 mW. Setup and
# hold may fall 10 ps; the clock, skew and power figures may not rise,
# rounded up at their last digit.
[[goal]]
figure = "setup_slack_ns"
min    = 0.091

[[goal]]
figure = "hold_slack_ns"
min    = 0.044

[[goal]]
figure = "clock_latency_ns"
max    = 2.604

[[goal]]
figure = "clock_skew_ns"
max    = 0.348

[[goal]]
figure = "port_skew_ns"
max    = 0.238

[[goal]]
figure = "power_mw"
max    = 19.74
