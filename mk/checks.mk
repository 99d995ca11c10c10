# ------------------------------------------------------------------------------
# checks.mk : landing checks and sign-off runs
# ------------------------------------------------------------------------------

# The same layout is judged at the requirements' 115 MHz and at the 130 MHz
# grade of release 1.3.
SIGNOFF_CONFIG     := signoff/$(TOP).toml
SIGNOFF_CONFIG_130 := signoff/$(TOP)_130.toml
SIGNOFF_CONFIG_SE     := signoff/$(TOP)-scan_enable.toml
SIGNOFF_CONFIG_SE_130 := signoff/$(TOP)_130-scan_enable.toml
SIGNOFF_CONFIG_RT     := signoff/$(TOP)-reset_tree.toml
SIGNOFF_CONFIG_RT_130 := signoff/$(TOP)_130-reset_tree.toml
CI_BUILD       := build/ci
CI_PLACED_DEF  := $(FLOW_BUILD)/3_place.def

.PHONY: ci bench early equiv equiv-fails placed-checks signoff release

# ------------------------------------------------------------------ bench and lock
# Lock, design description and every run of the testbench on the RTL.

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/bench

# ------------------------------------------------------------------ placed design
# Constraints of every mode at both grades against the placed database.

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED_DEF) --out $(CI_BUILD)/early
	signoff run $(SIGNOFF_CONFIG_130) --early $(CI_PLACED_DEF) --out $(CI_BUILD)/early_130

# Placed netlist against the RTL, and once with a swapped gate, which must fail.

equiv: place
	$(EQUIVALENCE_RUN) $(PLACE_DB) $(dir $(NETLIST)) $(CI_BUILD)/equiv

equiv-fails: place
	$(EQUIVALENCE_RUN) $(PLACE_DB) $(dir $(NETLIST)) $(CI_BUILD)/equiv_fails break

# Floorplan, scan and isolation targets of the placed design and the power
# intent, and each check once on a bad input derived from it.

placed-checks: place
	$(MAKE) --no-print-directory check-floorplan-start
	$(MAKE) --no-print-directory check-floorplan check-isolation check-spares PLACED_DEF=$(CI_PLACED_DEF)
	$(MAKE) --no-print-directory check-floorplan-bad check-isolation-bad check-spares-bad PLACED_DEF=$(CI_PLACED_DEF)
	$(MAKE) --no-print-directory check-upf check-upf-bad

# ------------------------------------------------------------------ unreached macro runs
# Each run holds one wrapper's test commands off inside the wrapper, which
# sign-off's mutant netlist does not keep, so they run here on the RTL. The
# unreached macro must read as failed. The bad inputs are copies of the RTL
# without the sticky compared bits, and one whose test start sets the trace
# wrappers' compared bit in place of clearing it (mutant 8 of sign-off's
# draw, which no run at the ports can tell apart); both read the unreached
# macro as passed.

UNREACHED_DIR  := build/unreached
UNREACHED_RUNS := bank trace
UNREACHED_BAD  := without_compared start_sets_compared
unreached_bad_runs_without_compared    := bank trace
unreached_bad_runs_start_sets_compared := trace
unreached_args_bank  := +test=bank +lane=2 +unreached_lane=2
unreached_args_trace := +test=trace +buffer=3 +unreached_buffer=3
unreached_tb  = tb/memory_fault_bind.sv tb/mullein_hil_fault_tb.sv +period_ns=8.695
unreached_sim = env SIM_RESULT=BENCH tools/run_sim.sh $(UNREACHED_DIR)/$(1)$(2).log mullein_hil_fault_tb 1 \
  $(3) $(unreached_tb) $(unreached_args_$(1))

.PHONY: unreached unreached-bad

unreached:
	$(foreach run,$(UNREACHED_RUNS),$(call unreached_sim,$(run),,$(RTL)) | grep -E "NOTE|BENCH" && ) true

$(UNREACHED_DIR)/%/rtl: $(RTL) tests/cases/unreached/%.patch
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp -r rtl $(dir $@)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(dir $@) < tests/cases/unreached/$*.patch

unreached-bad: $(UNREACHED_BAD:%=$(UNREACHED_DIR)/%/rtl)
	$(foreach bad,$(UNREACHED_BAD),$(foreach run,$(unreached_bad_runs_$(bad)),scripts/expect_fail.sh "BENCH FAIL test=$(run)" \
	  $(call unreached_sim,$(run),_$(bad),$(RTL:rtl/%=$(UNREACHED_DIR)/$(bad)/rtl/%)) && )) true

# ------------------------------------------------------------------ mutant proofs
# Proofs that the surviving mutants of sign-off's draw change no result. Each
# file has a task on a bad input that is expected to fail, and sby passes
# only when every task ends as expected. They run outside CI.

MUTANT_PROOFS := mbist_element solver_idle history_valid

.PHONY: mutant-proofs

mutant-proofs:
	$(foreach proof,$(MUTANT_PROOFS),sby --sequential -f --prefix build/formal/$(proof) tb/formal/$(proof)_proof.sby && ) true

# ------------------------------------------------------------------ landing

ci: bench place early equiv equiv-fails placed-checks unreached unreached-bad

# ------------------------------------------------------------------ sign-off
# Everything from the checkout to the ECO'd GDS of release 1.4, the base
# record's compare, the metal-only change of release 1.4.1 on it and the
# reset change of release 1.4.2 on that, release 1.4.2's RTL copy and its
# synthesized netlist, with the views of 1.4 and 1.4.2; then the whole
# sign-off run of release 1.4.2 at each grade, the project's own checks on
# release 1.4's and release 1.4.2's netlist and layout, the scan capture
# runs of both, the core reset patch and its reset edge test with their bad
# inputs, the proofs of release 1.4.2's netlist in the functional and the
# capture mode, the unreached macro runs, the timing and power records of
# both signing runs, the pins and feed points against release 1.3's, the
# base record of release 1.4's layout, read back and once with a moved
# cell, and last the two-tile read of the models, which misses at the ring
# hop, and the reset assertion paths at both grades, which miss at 130 MHz
# (both in tb/pending). Releases 1.4 and 1.4.1 passed sign-off at commit
# a9ebb37 (run so16).

FINAL_LAYOUT    := $(ECO_RESULTS)
CHANGED_LAYOUT  := $(RESET_TREE_RESULTS)

BASE_VIEWS := build/views14

RT_SIGNOFF     := build/signoff/$(TOP)-reset_tree
RT_SIGNOFF_130 := build/signoff/$(TOP)_130-reset_tree

signoff: eco scan-enable scan-enable-rtl core-reset-rtl core-reset-synth reset-tree views
	$(MAKE) --no-print-directory views VIEW_VARIANT=eco VIEW_SOURCE=$(ECO_RESULTS) VIEW_GDS=$(ECO_GDS) VIEWS=$(BASE_VIEWS)
	signoff run $(SIGNOFF_CONFIG_RT) --out $(RT_SIGNOFF)
	signoff run $(SIGNOFF_CONFIG_RT_130) --out $(RT_SIGNOFF_130)
	$(MAKE) --no-print-directory checks checks-bad PLACED_DEF=$(FINAL_LAYOUT)/6_final.def \
	  SIM_NETLIST=$(FINAL_LAYOUT)/6_final.v SCAN_NETLIST=$(FINAL_LAYOUT)/6_final.v CHECK_DIR=build/checks
	$(MAKE) --no-print-directory checks checks-bad PLACED_DEF=$(CHANGED_LAYOUT)/6_final.def \
	  SIM_NETLIST=$(CHANGED_LAYOUT)/6_final.v SCAN_NETLIST=$(CHANGED_LAYOUT)/6_final.v CHECK_DIR=build/checks_reset_tree \
	  SPARES_LEAF_LOADS=7
	$(MAKE) --no-print-directory sim-capture sim-capture-bad CAPTURE_NETLIST=$(FINAL_LAYOUT)/6_final.v \
	  CAPTURE_TEST_ENABLE=test_mode CHECK_DIR=build/checks
	$(MAKE) --no-print-directory sim-capture sim-capture-bad CAPTURE_NETLIST=$(CHANGED_LAYOUT)/6_final.v \
	  CAPTURE_TEST_ENABLE=scan_en CHECK_DIR=build/checks_reset_tree
	$(MAKE) --no-print-directory views-checks
	$(MAKE) --no-print-directory core-reset-patch core-reset-patch-bad core-reset-test core-reset-test-bad
	$(MAKE) --no-print-directory scan-enable-equiv scan-enable-equiv-bad scan-enable-capture-equiv \
	  scan-enable-capture-equiv-bad
	$(MAKE) --no-print-directory unreached unreached-bad
	$(MAKE) --no-print-directory timing-record timing-record-bad power-record power-record-bad \
	  RECORD_LAYOUT=$(CHANGED_LAYOUT) RECORD_DIR=build/records_reset_tree \
	  RECORD_PARASITICS=$(RT_SIGNOFF)/parasitics RECORD_POWER=$(RT_SIGNOFF)/power
	$(MAKE) --no-print-directory timing-record timing-record-bad power-record power-record-bad GRADE=130 \
	  RECORD_LAYOUT=$(CHANGED_LAYOUT) RECORD_DIR=build/records_reset_tree_130 \
	  RECORD_PARASITICS=$(RT_SIGNOFF_130)/parasitics RECORD_POWER=$(RT_SIGNOFF_130)/power
	$(MAKE) --no-print-directory pins-record pins-record-bad
	$(MAKE) --no-print-directory base-record-check base-record-bad BASE_LAYOUT=$(FINAL_LAYOUT)/6_final.def
	$(MAKE) --no-print-directory two-tile-bad reset-assertion-bad
	$(MAKE) --no-print-directory -k two-tile reset-assertion

# The release bars of release 1.4.2 at both grades on the build of make
# signoff.

release:
	signoff run $(SIGNOFF_CONFIG_RT) --release --out $(RT_SIGNOFF)_release
	signoff run $(SIGNOFF_CONFIG_RT_130) --release --out $(RT_SIGNOFF_130)_release

include mk/records.mk
