# ------------------------------------------------------------------------------
# checks.mk : the project's own layout and simulation checks
# ------------------------------------------------------------------------------

CHECK_DIR     ?= build/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)
CHECK_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/mullein_hil/base
CHECK_CASE     = tests/cases/checks

# ------------------------------------------------------------------ inputs
# The newest layout of each stage, and the netlists. The simulated netlist
# is the one beside the placed layout where the flow wrote one, because the
# solver forces need both from the same run. An empty name makes the check
# fail, never pass.

FLOORPLAN_DEF ?= $(lastword $(sort $(wildcard $(CHECK_RESULTS)/2_*.def)))
PLACED_DEF    ?= $(lastword $(sort $(wildcard $(CHECK_RESULTS)/3_*.def) $(wildcard $(CHECK_RESULTS)/[4-6]_*.def)))
SIM_NETLIST   ?= $(or $(wildcard $(PLACED_DEF:.def=.v)),build/flow/synth/mullein_hil.v)
SCAN_NETLIST  ?=

# SIM_DESIGN = rtl runs the benches on design.json's sources, with the
# hand-written forces and macro tasks of tests/cases/checks/rtl_hooks and
# the faults of tests/cases/checks/rtl_faults. The scan flush needs a scan
# netlist and has no RTL form.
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

.PHONY: checks check-floorplan-start check-floorplan check-isolation check-spares check-upf check-upf-bad \
        check-spares-bad sim-hooks sim-solver-off sim-reset-x sim-mbist sim-scan \
        checks-bad check-floorplan-bad check-isolation-bad sim-solver-off-bad sim-reset-x-bad \
        sim-mbist-bad sim-scan-bad checks-case sim-power sim-power-bad

checks: check-floorplan check-isolation check-spares check-upf sim-solver-off sim-reset-x sim-mbist sim-scan sim-power

# ------------------------------------------------------------------ layout

check-floorplan-start:
	CHECK_DEF=$(FLOORPLAN_DEF) CHECK_STAGE=floorplan LANES=$(CHECK_LANES) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=placed LANES=$(CHECK_LANES) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-isolation:
	CHECK_DEF=$(PLACED_DEF) $(CHECK_OPENROAD) scripts/check_isolation.tcl

# Release 1.4 builds six loads a leaf; the layout of a metal-only change is
# read with 7 (SPARES_LEAF_LOADS=7).
SPARES_LEAF_LOADS ?= 6

check-spares:
	SPARES_LEAF_LOADS=$(SPARES_LEAF_LOADS) CHECK_DEF=$(PLACED_DEF) $(CHECK_OPENROAD) scripts/check_spares.tcl

# The power intent is read by the layout tool on the netlist.
check-upf:
	CHECK_NETLIST=$(SIM_NETLIST) CHECK_UPF=upf/mullein_hil.upf $(LAYOUT_EXE) -threads $(CHECK_THREADS) -exit scripts/check_upf.tcl

# ------------------------------------------------------------------ simulation
# The solver forces and macro tasks of a netlist come from the layout of the
# same run, whose solver group gives the domains.

sim-hooks:
ifneq ($(SIM_DESIGN),rtl)
	CHECK_NETLIST=$(SIM_NETLIST) CHECK_DEF=$(PLACED_DEF) HOOK_DIR=$(CHECK_DIR)/hooks \
	  $(CHECK_OPENROAD) scripts/sim_hooks.tcl
endif

solver_off_sim = tools/run_sim.sh $(CHECK_DIR)/solver_off$(1).log solver_off_tb 1 +incdir+scripts \
  +lanes=$(CHECK_LANES) scripts/solver_off_tb.sv
reset_x_sim    = tools/run_sim.sh $(CHECK_DIR)/reset_x$(1).log reset_x_tb 1 +incdir+scripts scripts/reset_x_tb.sv
mbist_sim      = tools/run_sim.sh $(CHECK_DIR)/mbist$(1).log mbist_tb 1 +incdir+scripts +incdir+$(SIM_HOOKS) \
  +lanes=$(CHECK_LANES) scripts/mbist_tb.sv $(SIM_SOURCES)
scan_sim       = tools/run_sim.sh $(CHECK_DIR)/scan$(1).log scan_shift_tb 1 +incdir+$(CHECK_DIR)/scan \
  scripts/scan_shift_tb.sv

sim-solver-off: sim-hooks
	$(call solver_off_sim,) +incdir+$(SIM_HOOKS) $(SIM_SOURCES)

sim-reset-x:
	$(call reset_x_sim,) $(SIM_SOURCES)

sim-mbist: sim-hooks
	$(call mbist_sim,)

# The testbench's power-down and power-up run in four states, where a clock
# gate latch that is unknown at the solver's first clock edge after power-up
# spreads to its registers and fails the run.
power_sim = env SIM_RESULT=BENCH tools/run_sim.sh $(CHECK_DIR)/power$(1).log mullein_hil_tb 1 \
  $(if $(filter rtl,$(SIM_DESIGN)),,rtl/mullein_pkg.sv) \
  model/mullein_model_pkg.sv tb/mullein_hil_tb.sv +incdir+tb +test=power

sim-power:
	$(call power_sim,) $(SIM_SOURCES)

sim-scan:
	CHECK_NETLIST=$(SCAN_NETLIST) CHAIN_INCLUDE=$(CHECK_DIR)/scan/chains.svh $(CHECK_OPENROAD) scripts/chain_lengths.tcl
	$(call scan_sim,) $(SCAN_NETLIST)

# ------------------------------------------------------------------ bad inputs
# Each check is run once on a copy of its input with one fault, and must
# miss the named target there.

checks-bad: check-floorplan-bad check-isolation-bad check-spares-bad check-upf-bad sim-solver-off-bad sim-reset-x-bad sim-mbist-bad sim-scan-bad \
            sim-power-bad

check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)/bad
	sed 's/^export PLACE_DENSITY *?*= *[0-9.]*/export PLACE_DENSITY = 0.30/' flow/config.mk > $(CHECK_DIR)/bad/sparse.mk
	FLOW_CONFIG=$(CHECK_DIR)/bad/sparse.mk CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=placed LANES=$(CHECK_LANES) \
	  scripts/expect_fail.sh "solver region utilization" $(CHECK_OPENROAD) scripts/check_floorplan.tcl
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

# A spare gate whose output joins a logic net, and the solver group whose
# loss leaves cells farthest from the others.
check-spares-bad:
	BAD_KIND=spare_joined CHECK_DEF=$(PLACED_DEF) BAD_DEF=$(CHECK_DIR)/bad/spare_joined.def $(CHECK_OPENROAD) scripts/derive_bad.tcl
	CHECK_DEF=$(CHECK_DIR)/bad/spare_joined.def \
	  scripts/expect_fail.sh "spare outputs with a load" $(CHECK_OPENROAD) scripts/check_spares.tcl
	BAD_KIND=spare_group_removed CHECK_DEF=$(PLACED_DEF) BAD_DEF=$(CHECK_DIR)/bad/spare_group_removed.def \
	  $(CHECK_OPENROAD) scripts/derive_bad.tcl
	CHECK_DEF=$(CHECK_DIR)/bad/spare_group_removed.def \
	  scripts/expect_fail.sh "reach in the solver fence" $(CHECK_OPENROAD) scripts/check_spares.tcl
	BAD_KIND=leaf_load_added BAD_LOADS=$$(($(SPARES_LEAF_LOADS) + 1)) CHECK_DEF=$(PLACED_DEF) \
	  BAD_DEF=$(CHECK_DIR)/bad/leaf_load_added.def $(CHECK_OPENROAD) scripts/derive_bad.tcl
	SPARES_LEAF_LOADS=$(SPARES_LEAF_LOADS) CHECK_DEF=$(CHECK_DIR)/bad/leaf_load_added.def \
	  scripts/expect_fail.sh "scan_en leaf nets over $(SPARES_LEAF_LOADS) loads" $(CHECK_OPENROAD) scripts/check_spares.tcl

check-upf-bad:
	@mkdir -p $(CHECK_DIR)/bad
	sed 's/-elements {u_solver}/-elements {u_solvr}/' upf/mullein_hil.upf > $(CHECK_DIR)/bad/misnamed.upf
	CHECK_NETLIST=$(SIM_NETLIST) CHECK_UPF=$(CHECK_DIR)/bad/misnamed.upf \
	  scripts/expect_fail.sh "cells under u_solvr" $(LAYOUT_EXE) -threads $(CHECK_THREADS) -exit scripts/check_upf.tcl

# derive_bad writes one netlist fault: $(call bad_netlist,KIND,NAME,SETTINGS)
bad_netlist = BAD_KIND=$(1) $(3) CHECK_NETLIST=$(SIM_NETLIST) BAD_NETLIST=$(CHECK_DIR)/bad/$(2).v \
  $(CHECK_OPENROAD) scripts/derive_bad.tcl

ifeq ($(SIM_DESIGN),rtl)
RTL_FAULTS = +incdir+$(CHECK_CASE)/rtl_faults

sim-solver-off-bad:
	scripts/expect_fail.sh "FAIL scan_out is .* with the solver off" \
	  $(call solver_off_sim,_bad_unclamped) $(RTL_FAULTS) +fault=scan_out_unclamped $(SIM_SOURCES)
	scripts/expect_fail.sh "FAIL STATUS with the solver off reads" \
	  $(call solver_off_sim,_bad_idle) $(RTL_FAULTS) +fault=idle_unclamped $(SIM_SOURCES)
	scripts/expect_fail.sh "FAIL trace 3 entry [0-9]+ reads .* with the solver off" \
	  $(call solver_off_sim,_bad_trace_reset) $(RTL_FAULTS) +fault=trace_on_solver_reset $(SIM_SOURCES)
	scripts/expect_fail.sh "FAIL [0-9]+ ring words were not forwarded" \
	  $(call solver_off_sim,_bad_ring_reset) $(RTL_FAULTS) +fault=ring_on_solver_reset $(SIM_SOURCES)

sim-reset-x-bad:
	scripts/expect_fail.sh "FAIL s_axi_bvalid is" \
	  $(call reset_x_sim,_bad_regs) $(RTL_FAULTS) +define+RESET_FAULTS +fault=regs_reset_lost $(SIM_SOURCES)
	scripts/expect_fail.sh "FAIL hub_out_data is" \
	  $(call reset_x_sim,_bad_hub) $(RTL_FAULTS) +define+RESET_FAULTS +fault=hub_reset_lost $(SIM_SOURCES)
	scripts/expect_fail.sh "FAIL RING reads" \
	  $(call reset_x_sim,_bad_ring) $(RTL_FAULTS) +define+RESET_FAULTS +fault=couple_mask_unknown $(SIM_SOURCES)
	scripts/expect_fail.sh "FAIL CFG_DATA row scale 0 reads" \
	  $(call reset_x_sim,_bad_scale) $(RTL_FAULTS) +define+RESET_FAULTS +fault=row_scale_unknown $(SIM_SOURCES)
else
# The forces come from the good layout, because its clamps and domains
# define the solver's outputs, and the hooks refuse the bad netlist with
# that layout. Bit 46 of the clamps is solver_idle.
sim-solver-off-bad: sim-hooks
	$(call bad_netlist,clamp_bypass,unclamped,BAD_PORT="scan_out[0]")
	scripts/expect_fail.sh "FAIL scan_out is .* with the solver off" \
	  $(call solver_off_sim,_bad_unclamped) +incdir+$(SIM_HOOKS) $(CHECK_DIR)/bad/unclamped.v
	CHECK_NETLIST=$(CHECK_DIR)/bad/unclamped.v CHECK_DEF=$(PLACED_DEF) HOOK_DIR=$(CHECK_DIR)/bad/hooks \
	  scripts/expect_fail.sh "FAIL 1 cells of the layout are not in the netlist" $(CHECK_OPENROAD) scripts/sim_hooks.tcl
	$(call bad_netlist,clamp_bypass,idle_unclamped,BAD_CLAMP="u_iso.g_bit[46].u_clamp")
	scripts/expect_fail.sh "FAIL STATUS with the solver off reads" \
	  $(call solver_off_sim,_bad_idle) +incdir+$(SIM_HOOKS) $(CHECK_DIR)/bad/idle_unclamped.v
	$(call bad_netlist,solver_reset,trace_reset,BAD_REGISTER='^u_trace\.g_buffer\[3\]\.u_buffer\.read_data\[')
	scripts/expect_fail.sh "FAIL trace 3 entry [0-9]+ reads .* with the solver off" \
	  $(call solver_off_sim,_bad_trace_reset) +incdir+$(SIM_HOOKS) $(CHECK_DIR)/bad/trace_reset.v
	$(call bad_netlist,solver_reset,ring_reset,BAD_REGISTER='^u_ring\.ring_out_valid\$$')
	scripts/expect_fail.sh "FAIL [0-9]+ ring words were not forwarded" \
	  $(call solver_off_sim,_bad_ring_reset) +incdir+$(SIM_HOOKS) $(CHECK_DIR)/bad/ring_reset.v

sim-reset-x-bad:
	$(call bad_netlist,reset_lost,reset_lost,)
	scripts/expect_fail.sh "FAIL s_axi_bvalid is" $(call reset_x_sim,_bad_regs) $(CHECK_DIR)/bad/reset_lost.v
	$(call bad_netlist,reset_lost,hub_reset_lost,BAD_PORT="hub_out_valid")
	scripts/expect_fail.sh "FAIL hub_out_valid is" $(call reset_x_sim,_bad_hub) $(CHECK_DIR)/bad/hub_reset_lost.v
	$(call bad_netlist,reset_lost,ring_reset_lost,BAD_REGISTER='^u_regs\.couple_mask\[2\]')
	scripts/expect_fail.sh "FAIL RING reads" $(call reset_x_sim,_bad_ring) $(CHECK_DIR)/bad/ring_reset_lost.v
	$(call bad_netlist,reset_lost,scale_reset_lost,BAD_REGISTER='^u_solver\.u_tree\.scale\[0\]\[2\]')
	scripts/expect_fail.sh "FAIL CFG_DATA row scale 0 reads" \
	  $(call reset_x_sim,_bad_scale) $(CHECK_DIR)/bad/scale_reset_lost.v
endif

# A stuck cell or read data bit must fail its own macro and no other, and a
# macro that its test commands never reached must keep the words it held.
sim-mbist-bad: sim-hooks
	scripts/expect_fail.sh "FAIL macros not passed: bank 2 \([^,]*\)$$" $(call mbist_sim,_bad_bank) +stuck_bank=2
	scripts/expect_fail.sh "FAIL macros not passed: trace buffer 4 \([^,]*\)$$" \
	  $(call mbist_sim,_bad_trace) +stuck_trace=4
	scripts/expect_fail.sh "FAIL macros not passed: trace buffer 1 \([^,]*\)$$" \
	  $(call mbist_sim,_bad_read_b) +stuck_read_b=1
	scripts/expect_fail.sh "FAIL bank 1 .* marker word after the test reads 0000a5c3" \
	  $(call mbist_sim,_bad_bank_commands) +lost_bank_commands=1
	scripts/expect_fail.sh "FAIL trace buffer 2 .* entry 0 after the test reads" \
	  $(call mbist_sim,_bad_trace_commands) +lost_trace_commands=2

# A solver clock gate whose enable is cut must fail the power run. The gate
# of the adder tree's first stage takes every row of every step.
POWER_BAD_GATE ?= ^u_solver\.u_tree\.u_gate_level_0\.

sim-power-bad:
	$(call bad_netlist,gate_floating,gate_floating,BAD_GATE='$(POWER_BAD_GATE)')
	scripts/expect_fail.sh "BENCH FAIL" $(call power_sim,_bad_gate) $(CHECK_DIR)/bad/gate_floating.v

# The swapped ports run with the chain table of the good netlist. Chains 0
# and 1 of the tile are equally long, so only their own data tell them apart.
sim-scan-bad:
	BAD_KIND=scan_enable_lost CHECK_NETLIST=$(SCAN_NETLIST) BAD_NETLIST=$(CHECK_DIR)/bad/scan_enable_lost.v \
	  $(CHECK_OPENROAD) scripts/derive_bad.tcl
	scripts/expect_fail.sh "FAIL chain 0 " $(call scan_sim,_bad_enable) $(CHECK_DIR)/bad/scan_enable_lost.v
	BAD_KIND=scan_out_swap CHECK_NETLIST=$(SCAN_NETLIST) BAD_NETLIST=$(CHECK_DIR)/bad/scan_out_swap.v \
	  $(CHECK_OPENROAD) scripts/derive_bad.tcl
	scripts/expect_fail.sh "FAIL chain [01] " $(call scan_sim,_bad_swap) $(CHECK_DIR)/bad/scan_out_swap.v
	BAD_KIND=chain_skip CHECK_NETLIST=$(SCAN_NETLIST) BAD_NETLIST=$(CHECK_DIR)/bad/chain_skip.v \
	  $(CHECK_OPENROAD) scripts/derive_bad.tcl
	CHECK_NETLIST=$(CHECK_DIR)/bad/chain_skip.v CHAIN_INCLUDE=$(CHECK_DIR)/bad/chains.svh \
	  scripts/expect_fail.sh "flops on no chain" $(CHECK_OPENROAD) scripts/chain_lengths.tcl

# ------------------------------------------------------------------ scan capture
# Random scan loads of a final netlist in test mode, one capture edge with
# scan_en low and the unload, with the enable pin of one register gate
# stuck at a time, and each undetected fault proved redundant or not. A
# fault found not redundant gets an aimed pattern from a proof in the
# capture cycle. Every register gate takes test_mode as its test enable in
# release 1.4, where no fault may be detected, and scan_en in release 1.4.1.

CAPTURE_NETLIST     ?=
CAPTURE_TEST_ENABLE ?= scan_en
CAPTURE_PATTERNS    ?= 1024
CAPTURE_SEED        ?= 1
CAPTURE_JOBS        ?= $(CHECK_THREADS)
CAPTURE_BAD_GATE    ?= u_solver.u_tree.u_gate_level_1.u_icg
CAPTURE_BAD_FLOP    ?= spare_aon_00_dfrbp

capture_run = env CAPTURE_TEST_ENABLE=$(2) CAPTURE_PATTERNS=$(CAPTURE_PATTERNS) CAPTURE_SEED=$(CAPTURE_SEED) \
  CAPTURE_JOBS=$(CAPTURE_JOBS) CAPTURE_ALONE=4 CAPTURE_ALONE_PATTERNS=64 CAPTURE_AIMED=$(or $(4),yes) \
  CHECK_OPENROAD="$(CHECK_OPENROAD)" PROOF_RUN=tools/pin_equivalence.sh scripts/scan_capture.sh $(1) $(CHECK_DIR)/$(3)

.PHONY: sim-capture sim-capture-bad sim-capture-case

sim-capture:
	$(call capture_run,$(CAPTURE_NETLIST),$(CAPTURE_TEST_ENABLE),capture)

# The bad input moves one gate's test enable to the other test port: a
# scan_en netlist keeps one gate on test_mode, whose two faults must show
# as undetected, and a test_mode netlist gets one gate on scan_en. The
# gate's enable net also feeds other logic, which a forced net would reach.
capture_bad_port  = $(if $(filter scan_en,$(CAPTURE_TEST_ENABLE)),test_mode,scan_en)
capture_bad_gate  = $(subst [,\[,$(subst ],\],$(subst .,\.,$(CAPTURE_BAD_GATE))))
capture_bad_miss  = $(if $(filter scan_en,$(CAPTURE_TEST_ENABLE)),stuck-at-0 undetected .*stuck-at-1 undetected .*test_mode,detected)

sim-capture-bad:
	BAD_KIND=gate_$(capture_bad_port) BAD_GATE='^$(capture_bad_gate)$$' CHECK_NETLIST=$(CAPTURE_NETLIST) \
	  BAD_NETLIST=$(CHECK_DIR)/bad/gate_$(capture_bad_port).v $(CHECK_OPENROAD) scripts/derive_bad.tcl
	scripts/expect_fail.sh "FAIL $(capture_bad_gate) $(capture_bad_miss)" \
	  $(call capture_run,$(CHECK_DIR)/bad/gate_$(capture_bad_port).v,$(CAPTURE_TEST_ENABLE),capture_bad)
ifeq ($(CAPTURE_TEST_ENABLE),scan_en)
	scripts/expect_fail.sh "FAIL .* stuck-at-0 undetected \(not redundant\)" \
	  $(call capture_run,$(CAPTURE_NETLIST),scan_en,capture_bad_unaimed,no)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-capture-bad-unchained
endif

# The aimed patterns of the bad run above, with a spare flop, which is on
# no chain, added to the first witness
capture_unchained = $(CHECK_DIR)/capture_bad_unchained

.PHONY: sim-capture-bad-unchained
sim-capture-bad-unchained:
	rm -rf $(capture_unchained)
	mkdir -p $(capture_unchained)
	cp -r $(addprefix $(CHECK_DIR)/capture_bad/,flops.tsv inputs.txt aims.todo aims) $(capture_unchained)
	test -s $(capture_unchained)/aims.todo
	witness=$(capture_unchained)/aims/$$(awk 'NR == 1 {print $$1 "_" $$2}' $(capture_unchained)/aims.todo)/witness.txt \
	  && test -s $$witness && echo "register $(CAPTURE_BAD_FLOP) 1" >> $$witness
	CAPTURE_DIR=$(capture_unchained) CAPTURE_PATTERNS=$(CAPTURE_PATTERNS) \
	  scripts/expect_fail.sh "aimed registers on a chain .*FAIL" tclsh scripts/capture_aims.tcl

# Until the layouts of releases 1.4 and 1.4.1 exist, release 1.3's final
# netlist stands in for 1.4, and the same netlist with every register
# gate's test enable moved to a scan_en net of its domain for 1.4.1.
CAPTURE_CASE_NETLIST ?= $(ECO_RESULTS)/6_final.v
CAPTURE_CASE_DEF     ?= $(ECO_RESULTS)/6_final.def

sim-capture-case:
	CHECK_NETLIST=$(CAPTURE_CASE_NETLIST) CHECK_DEF=$(CAPTURE_CASE_DEF) \
	  EDIT_NETLIST=$(CHECK_DIR)/capture_case/gate_scan_enable.v $(CHECK_OPENROAD) tests/cases/scan_capture/gate_scan_enable.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-capture sim-capture-bad \
	  CAPTURE_NETLIST=$(CAPTURE_CASE_NETLIST) CAPTURE_TEST_ENABLE=test_mode CHECK_DIR=$(CHECK_DIR)/capture_case/test_mode
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-capture sim-capture-bad \
	  CAPTURE_NETLIST=$(CHECK_DIR)/capture_case/gate_scan_enable.v CAPTURE_TEST_ENABLE=scan_en \
	  CHECK_DIR=$(CHECK_DIR)/capture_case/scan_en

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
