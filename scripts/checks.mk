# ------------------------------------------------------------------------------
# checks.mk : the project's own layout and simulation checks
# ------------------------------------------------------------------------------

CHECK_DIR     ?= build/checks
CHECK_OPENROAD = openroad -exit -no_init -threads 4
CHECK_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/mullein_hil/base
CHECK_CASE     = tests/cases/checks

# ------------------------------------------------------------------ inputs
# The newest layout of each stage, and the netlists. An empty name makes
# the check fail, never pass.

FLOORPLAN_DEF ?= $(lastword $(sort $(wildcard $(CHECK_RESULTS)/2_*.def)))
PLACED_DEF    ?= $(lastword $(sort $(wildcard $(CHECK_RESULTS)/3_*.def) $(wildcard $(CHECK_RESULTS)/[4-6]_*.def)))
SIM_NETLIST   ?= build/flow/synth/mullein_hil.v
SCAN_NETLIST  ?=

# SIM_DESIGN = rtl runs the benches on design.json's sources, with the
# hand-written forces and fault of tests/cases/checks/rtl_hooks.
SIM_DESIGN ?= netlist
CHECK_LANES ?= $(or $(LANES),$(shell sed -n 's/.*DEFAULT_LANES *= *\([0-9]*\);/\1/p' rtl/mullein_pkg.sv))
RTL_FILES   = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

ifeq ($(SIM_DESIGN),rtl)
SIM_SOURCES = $(RTL_FILES)
SIM_HOOKS   = $(CHECK_CASE)/rtl_hooks
else
SIM_SOURCES = $(SIM_NETLIST)
SIM_HOOKS   = $(CHECK_DIR)/hooks
endif

.PHONY: checks check-floorplan-start check-floorplan check-isolation check-upf check-upf-bad \
        sim-hooks sim-solver-off sim-reset-x sim-mbist sim-scan \
        checks-bad check-floorplan-bad check-isolation-bad sim-solver-off-bad sim-reset-x-bad \
        sim-mbist-bad sim-scan-bad checks-case

checks: check-floorplan check-isolation check-upf sim-solver-off sim-reset-x sim-mbist sim-scan

# ------------------------------------------------------------------ layout

check-floorplan-start:
	CHECK_DEF=$(FLOORPLAN_DEF) CHECK_STAGE=floorplan LANES=$(CHECK_LANES) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=placed LANES=$(CHECK_LANES) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-isolation:
	CHECK_DEF=$(PLACED_DEF) $(CHECK_OPENROAD) scripts/check_isolation.tcl

# The power intent is read by the layout tool on the netlist.
check-upf:
	CHECK_NETLIST=$(SIM_NETLIST) CHECK_UPF=upf/mullein_hil.upf $(LAYOUT_EXE) -exit scripts/check_upf.tcl

# ------------------------------------------------------------------ simulation

sim-hooks:
ifneq ($(SIM_DESIGN),rtl)
	CHECK_NETLIST=$(SIM_NETLIST) HOOK_DIR=$(CHECK_DIR)/hooks $(CHECK_OPENROAD) scripts/sim_hooks.tcl
endif

sim-solver-off: sim-hooks
	tools/run_sim.sh $(CHECK_DIR)/solver_off.log solver_off_tb 1 +incdir+scripts +incdir+$(SIM_HOOKS) \
	  scripts/solver_off_tb.sv $(SIM_SOURCES)

sim-reset-x:
	tools/run_sim.sh $(CHECK_DIR)/reset_x.log reset_x_tb 1 +incdir+scripts scripts/reset_x_tb.sv $(SIM_SOURCES)

sim-mbist: sim-hooks
	tools/run_sim.sh $(CHECK_DIR)/mbist.log mbist_tb 1 +incdir+scripts +incdir+$(SIM_HOOKS) +lanes=$(CHECK_LANES) \
	  scripts/mbist_tb.sv $(SIM_SOURCES)

sim-scan:
	CHECK_NETLIST=$(SCAN_NETLIST) CHAIN_INCLUDE=$(CHECK_DIR)/scan/chains.svh $(CHECK_OPENROAD) scripts/chain_lengths.tcl
	tools/run_sim.sh $(CHECK_DIR)/scan.log scan_shift_tb 1 +incdir+$(CHECK_DIR)/scan scripts/scan_shift_tb.sv $(SCAN_NETLIST)

# ------------------------------------------------------------------ bad inputs
# Each check is run once on a copy of its input with one fault, and must
# miss the named target there.

checks-bad: check-floorplan-bad check-isolation-bad check-upf-bad sim-solver-off-bad sim-reset-x-bad sim-mbist-bad sim-scan-bad

check-floorplan-bad:
	BAD_KIND=trace_flip CHECK_DEF=$(PLACED_DEF) BAD_DEF=$(CHECK_DIR)/bad/trace_flip.def $(CHECK_OPENROAD) scripts/derive_bad.tcl
	CHECK_DEF=$(CHECK_DIR)/bad/trace_flip.def CHECK_STAGE=placed LANES=$(CHECK_LANES) \
	  scripts/expect_fail.sh "trace row 1 pin side" $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	BAD_KIND=pin_south CHECK_DEF=$(PLACED_DEF) BAD_DEF=$(CHECK_DIR)/bad/pin_south.def $(CHECK_OPENROAD) scripts/derive_bad.tcl
	CHECK_DEF=$(CHECK_DIR)/bad/pin_south.def CHECK_STAGE=placed LANES=$(CHECK_LANES) \
	  scripts/expect_fail.sh "ports on the north edge" $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	BAD_KIND=macro_overlap CHECK_DEF=$(PLACED_DEF) BAD_DEF=$(CHECK_DIR)/bad/macro_overlap.def $(CHECK_OPENROAD) scripts/derive_bad.tcl
	CHECK_DEF=$(CHECK_DIR)/bad/macro_overlap.def CHECK_STAGE=placed LANES=$(CHECK_LANES) \
	  scripts/expect_fail.sh "illegal macros" $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	BAD_KIND=chain_cut CHECK_DEF=$(PLACED_DEF) BAD_DEF=$(CHECK_DIR)/bad/chain_cut.def $(CHECK_OPENROAD) scripts/derive_bad.tcl
	CHECK_DEF=$(CHECK_DIR)/bad/chain_cut.def CHECK_STAGE=placed LANES=$(CHECK_LANES) \
	  scripts/expect_fail.sh "chains traced" $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-isolation-bad:
	BAD_KIND=clamp_bypass CHECK_DEF=$(PLACED_DEF) BAD_DEF=$(CHECK_DIR)/bad/clamp_bypass.def $(CHECK_OPENROAD) scripts/derive_bad.tcl
	CHECK_DEF=$(CHECK_DIR)/bad/clamp_bypass.def \
	  scripts/expect_fail.sh "direct reads" $(CHECK_OPENROAD) scripts/check_isolation.tcl
	BAD_KIND=supply_swap CHECK_DEF=$(PLACED_DEF) BAD_DEF=$(CHECK_DIR)/bad/supply_swap.def $(CHECK_OPENROAD) scripts/derive_bad.tcl
	CHECK_DEF=$(CHECK_DIR)/bad/supply_swap.def \
	  scripts/expect_fail.sh "power pins on the wrong net" $(CHECK_OPENROAD) scripts/check_isolation.tcl

check-upf-bad:
	@mkdir -p $(CHECK_DIR)/bad
	sed 's/-elements {u_solver}/-elements {u_solvr}/' upf/mullein_hil.upf > $(CHECK_DIR)/bad/misnamed.upf
	CHECK_NETLIST=$(SIM_NETLIST) CHECK_UPF=$(CHECK_DIR)/bad/misnamed.upf \
	  scripts/expect_fail.sh "cells under u_solvr" $(LAYOUT_EXE) -exit scripts/check_upf.tcl

ifeq ($(SIM_DESIGN),rtl)
sim-solver-off-bad:
	scripts/expect_fail.sh "FAIL scan_out is unknown" tools/run_sim.sh $(CHECK_DIR)/solver_off_bad.log solver_off_tb 1 +incdir+scripts \
	  +incdir+$(CHECK_CASE)/rtl_unclamped scripts/solver_off_tb.sv $(SIM_SOURCES)
else
# The forces come from the good netlist, because its clamps define the
# solver's outputs.
sim-solver-off-bad: sim-hooks
	BAD_KIND=clamp_bypass BAD_PORT="scan_out[0]" CHECK_NETLIST=$(SIM_NETLIST) BAD_NETLIST=$(CHECK_DIR)/bad/unclamped.v \
	  $(CHECK_OPENROAD) scripts/derive_bad.tcl
	scripts/expect_fail.sh "FAIL scan_out is unknown" tools/run_sim.sh $(CHECK_DIR)/solver_off_bad.log solver_off_tb 1 +incdir+scripts \
	  +incdir+$(SIM_HOOKS) scripts/solver_off_tb.sv $(CHECK_DIR)/bad/unclamped.v
endif

sim-reset-x-bad:
	BAD_KIND=reset_lost CHECK_NETLIST=$(SIM_NETLIST) BAD_NETLIST=$(CHECK_DIR)/bad/reset_lost.v $(CHECK_OPENROAD) scripts/derive_bad.tcl
	scripts/expect_fail.sh "FAIL s_axi_bvalid is" tools/run_sim.sh $(CHECK_DIR)/reset_x_bad.log reset_x_tb 1 +incdir+scripts \
	  scripts/reset_x_tb.sv $(CHECK_DIR)/bad/reset_lost.v

sim-mbist-bad: sim-hooks
	scripts/expect_fail.sh "^bank 2 FAIL" tools/run_sim.sh $(CHECK_DIR)/mbist_bad.log mbist_tb 1 +incdir+scripts \
	  +incdir+$(SIM_HOOKS) +fault +lanes=$(CHECK_LANES) scripts/mbist_tb.sv $(SIM_SOURCES)

sim-scan-bad:
	BAD_KIND=scan_enable_lost CHECK_NETLIST=$(SCAN_NETLIST) BAD_NETLIST=$(CHECK_DIR)/bad/scan_enable_lost.v \
	  $(CHECK_OPENROAD) scripts/derive_bad.tcl
	scripts/expect_fail.sh "FAIL chain 0 " tools/run_sim.sh $(CHECK_DIR)/scan_bad.log scan_shift_tb 1 +incdir+$(CHECK_DIR)/scan \
	  scripts/scan_shift_tb.sv $(CHECK_DIR)/bad/scan_enable_lost.v

# ------------------------------------------------------------------ small case
# The checks and their faults on the small scan netlist, which needs no
# layout run.

checks-case:
	CASE_DEF=$(CHECK_DIR)/case/scan_tile.def $(CHECK_OPENROAD) $(CHECK_CASE)/place_tile.tcl
	CHECK_DEF=$(CHECK_DIR)/case/scan_tile.def $(CHECK_OPENROAD) scripts/check_isolation.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-scan sim-scan-bad SCAN_NETLIST=$(CHECK_CASE)/scan_tile.v CHECK_DIR=$(CHECK_DIR)/case
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-isolation-bad PLACED_DEF=$(CHECK_DIR)/case/scan_tile.def CHECK_DIR=$(CHECK_DIR)/case
	BAD_KIND=chain_cut CHECK_DEF=$(CHECK_DIR)/case/scan_tile.def BAD_DEF=$(CHECK_DIR)/case/bad/chain_cut.def \
	  $(CHECK_OPENROAD) scripts/derive_bad.tcl
	CHECK_DEF=$(CHECK_DIR)/case/bad/chain_cut.def CHECK_STAGE=placed LANES=$(CHECK_LANES) \
	  scripts/expect_fail.sh "chains traced" $(CHECK_OPENROAD) scripts/check_floorplan.tcl
