# ==============================================================================
# mullein_hil_130.toml
# Sign-off configuration of the tile at the 130 MHz speed grade (release 1.3)
# ==============================================================================
# The same layout as signoff/mullein_hil.toml judges at 115 MHz, at the
# grade's period and outside delays. The memory fault bench and the clock
# gate faults run in the 115 MHz configuration: they judge the RTL, which
# is one for both grades.

include = ["signoff/mullein_hil_130.limits.toml", "signoff/mullein_hil_common.toml"]
design  = "design.json"

# ---------------------------------------------------------------- modes at 130 MHz
# Scan shift runs at 25 MHz at both grades and has one constraint file.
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
# A saved layout is judged with -D layout=FOLDER.
[vars]
layout = "build/flow/orfs/results/ihp-sg13g2/mullein_hil/base"

[files]
synth = "$layout/1_2_yosys.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------- power
# The workload run at the grade's period, which the bench takes ahead of the
# period of design.json.
[power]
workload = "test=workload +period_ns=7.692"

# ---------------------------------------------------------------- views of release 1.4
# The abstract and the timing models of release 1.4 are kept in views/1.4;
# make signoff builds them again from this layout.
[[rebuilt]]
committed = "views/1.4/mullein_hil.lef"
built     = "build/views14/mullein_hil.lef"

[[rebuilt]]
committed = "views/1.4/mullein_hil_*.lib"
built     = "build/views14/mullein_hil_*.lib"

# ---------------------------------------------------------------- goals of release 1.3
# Release 1.2 at 130 MHz: clock latency about 4.0 ns at the slow corner,
# 18.06 mW of workload power at 115 MHz.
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
