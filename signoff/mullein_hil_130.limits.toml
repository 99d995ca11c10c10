# mullein-hil tile: limits of the 130 MHz speed grade
# The chip's outside delays stay in nanoseconds; the tile takes the whole cut.

kind = "block"
kit  = "ihp-sg13g2"
cells = 62000                 # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 1.6             # 2% at 1.25 x workload power; static drop scales with current

[routing]
top_layer        = "TopMetal1"   # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0         # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "aclk"
modes          = ["func", "solver_off"]
period_ns      = 15.384       # register port, 65 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "*"
modes          = ["func", "solver_off"]
period_ns      = 7.692        # core, 130 MHz
uncertainty_ns = [0.05, 0.26]

# ---------------------------------------------------------------- ports

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = "hub_*"
modes     = ["func", "solver_off"]
input_ns  = [0.0, 5.65]       # 73.5% at 130 MHz; the hub sits three tiles away
output_ns = [0.0, 5.65]

[[timing.port]]
name      = "ring_*"
modes     = ["func", "solver_off"]
input_ns  = [0.0, 3.9]        # 50.7% at 130 MHz
output_ns = [0.0, 3.9]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func", "solver_off"]
input_ns  = [0.0, 8.7]        # 56.5% of aclk at 65 MHz
output_ns = [0.0, 8.7]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_step_cycles"  # FIGURE step_cycles from the workload run
max    = 161                  # 24 * ceil(24 / 4) + 17 at four lanes

[[goal]]
figure = "die_area_um2"       # outline of release 1.0
max    = 3420000              # 2256.0 x 1515.8 um die
