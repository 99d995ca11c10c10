# ==============================================================================
# mullein_hil.toml
# Sign-off configuration of the tile
# ==============================================================================

include = ["signoff/mullein_hil.limits.toml", "signoff/mullein_hil_common.toml"]
design  = "design.json"

# ---------------------------------------------------------------- modes at 115 MHz
[[mode]]
name = "func"
sdc  = ["constraints/mullein_hil_func.sdc"]

[[mode]]
name = "solver_off"
sdc  = ["constraints/mullein_hil_solver_off.sdc"]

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
# The workload run at the bench's period of 115 MHz.
[power]
workload = "test=workload"

# ---------------------------------------------------------------- views of release 1.4
# The abstract and the timing models of release 1.4 are kept in views/1.4;
# make signoff builds them again from this layout.
[[rebuilt]]
committed = "views/1.4/mullein_hil.lef"
built     = "build/views14/mullein_hil.lef"

[[rebuilt]]
committed = "views/1.4/mullein_hil_*.lib"
built     = "build/views14/mullein_hil_*.lib"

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

# ---------------------------------------------------------------- goals of release 1.2
# Clock gating for power, with timing and skew held near release 1.1's
# (50.60 mW, +0.181 ns, +0.042 ns, 0.186 ns and 0.269 ns there).
[[goal]]
figure = "power_mw"
max    = 38.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.15

[[goal]]
figure = "hold_slack_ns"
min    = 0.03

[[goal]]
figure = "port_skew_ns"
max    = 0.25

[[goal]]
figure = "clock_skew_ns"
max    = 0.5

# ---------------------------------------------------------------- faults of the clock gates
# A gate enable taken from the wrong slot, the wrong cycle or the wrong
# stage must fail the testbench, where no assertion on a load condition
# could see it.
[[fault]]
patch = "tests/cases/faults/probe_slot_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/source_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tree_stage_enable.patch"
fails = "bench"

# ---------------------------------------------------------------- faults of the trace read path
# The two-cycle read path of the trace buffers rests on assertions in the
# wrappers, the trace block, the register port and the memory test
# controller. Each patch breaks one rule of that path, and the assertions
# that hold the rule must fail the testbench.
[[fault]]
patch = "tests/cases/faults/trace_capture_first_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/trace_read_second_level.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/trace_port_alternation.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/trace_select_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/trace_collision_every_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/trace_bypass_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/trace_expect_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/trace_compare_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/trace_wait_from_idle.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/trace_wait_repeated.patch"
fails = "bench"

# ---------------------------------------------------------------- faults of the memory test status
# Every start clears the trace pass bits, a refused one included. One patch
# keeps trace_done at a start, the other clears the trace results only on a
# trace request, and the testbench must see trace_pass still set.
[[fault]]
patch = "tests/cases/faults/mbist_trace_done_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/mbist_trace_clear_requested.patch"
fails = "bench"

# ---------------------------------------------------------------- faults of the hub port
# Each breaks one rule of the capture stage, the step buffer or the output
# register. Some leave the probe words intact and are caught only by the
# port's assertions, which fail the run as well.
[[fault]]
patch = "tests/cases/faults/hub_capture_valid_ready.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/hub_capture_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/hub_ready_count.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/hub_bypass_move.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/hub_bypass_entry_data.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/hub_entry_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/hub_head_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/hub_out_ready_load.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/hub_output_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/hub_output_gate_row.patch"
fails = "bench"

# ---------------------------------------------------------------- faults of the turnaround
# A stage added in the loop, or a start away from the cycle that the
# turnaround allows, must fail the testbench through the turnaround
# assertions of the sequencer and the solver core.
[[fault]]
patch = "tests/cases/faults/turnaround_broadcast_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/turnaround_late_start.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/turnaround_early_start.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/turnaround_issue_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/turnaround_stale_source.patch"
fails = "bench"
