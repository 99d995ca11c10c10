# ------------------------------------------------------------------------------
# eco.mk : RTL patches of releases 1.4.1 and 1.4.2 and their proofs
# ------------------------------------------------------------------------------

# Release 1.4.1 moves the test enable of the register gates from test_mode
# to scan_en. rtl/ keeps the text that release 1.4 is built from, so the
# patch is applied to a copy, with a design description of its own that
# the sign-off of release 1.4.1 reads.

SCAN_ENABLE_PATCH   := eco/scan_enable.patch
SCAN_ENABLE_BUILD   := build/scan_enable
SCAN_ENABLE_RTL     := $(RTL:rtl/%=$(SCAN_ENABLE_BUILD)/rtl/%)
SCAN_ENABLE_DESIGN  := $(SCAN_ENABLE_BUILD)/design.json
PATCH_ARGS          := -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch

.PHONY: scan-enable-patch scan-enable-patch-bad scan-enable-rtl scan-enable-equiv scan-enable-equiv-bad \
        scan-enable-capture-equiv scan-enable-capture-equiv-bad

# ------------------------------------------------------------------ patch

scan-enable-patch:
	@if patch $(PATCH_ARGS) --dry-run -i $(SCAN_ENABLE_PATCH); then \
	  echo "SCAN ENABLE PATCH PASS (applies to rtl/ without fuzz)"; \
	else \
	  echo "SCAN ENABLE PATCH FAIL (does not apply to rtl/ as it stands)"; \
	  exit 1; \
	fi

# A copy of rtl/ whose gate wrapper no longer reads as the patch expects
# must refuse it.
scan-enable-patch-bad:
	rm -rf $(SCAN_ENABLE_BUILD)/bad
	mkdir -p $(SCAN_ENABLE_BUILD)/bad
	cp -r rtl $(SCAN_ENABLE_BUILD)/bad/
	sed -i 's/\.SCE  (test_mode)/.SCE  (test_mode | 1'"'"'b0)/' $(SCAN_ENABLE_BUILD)/bad/rtl/clock_gate.sv
	scripts/expect_fail.sh "FAILED" patch $(PATCH_ARGS) --dry-run -d $(SCAN_ENABLE_BUILD)/bad -i $(CURDIR)/$(SCAN_ENABLE_PATCH)

# ------------------------------------------------------------------ patched copy

$(SCAN_ENABLE_BUILD)/rtl.sha256: FORCE
	$(call checksum,$(RTL) $(SCAN_ENABLE_PATCH),)

$(SCAN_ENABLE_RTL) &: $(SCAN_ENABLE_BUILD)/rtl.sha256
	rm -rf $(SCAN_ENABLE_BUILD)/rtl
	cp -r rtl $(SCAN_ENABLE_BUILD)/
	patch $(PATCH_ARGS) -d $(SCAN_ENABLE_BUILD) -i $(CURDIR)/$(SCAN_ENABLE_PATCH)

# design.json with a copy's files (folder $(1)) in place of rtl/ and the
# bench's runs $(2) added, every file checked to exist
design_copy = python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  design["bench"]["plusargs"] += sys.argv[3].split(); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(1) $@ "$(2)" && \
	for name in $$(python3 -c 'import json; print(" ".join(json.load(open("$@"))["files"]))'); do \
	  test -f $$name || { echo "$@: no file $$name"; exit 1; }; \
	done

$(SCAN_ENABLE_DESIGN): design.json $(SCAN_ENABLE_RTL)
	$(call design_copy,$(SCAN_ENABLE_BUILD),)

scan-enable-rtl: $(SCAN_ENABLE_DESIGN)

# ------------------------------------------------------------------ release 1.4.2 RTL
# Release 1.4.2 takes the core reset at the next clk edge in the hub's
# output word and the memory test's command registers, and drops the reset
# of the hub's head word (specification section 7.2). Its patch goes on the copy of
# release 1.4.1, and its design description adds the testbench's reset
# edge test, which release 1.4.1's RTL fails (core-reset-test-bad).

CORE_RESET_PATCH  := eco/core_reset.patch
CORE_RESET_BUILD  := build/core_reset
CORE_RESET_RTL    := $(RTL:rtl/%=$(CORE_RESET_BUILD)/rtl/%)
CORE_RESET_DESIGN := $(CORE_RESET_BUILD)/design.json

.PHONY: core-reset-patch core-reset-patch-bad core-reset-rtl core-reset-test core-reset-test-bad core-reset-synth

core-reset-patch: $(SCAN_ENABLE_RTL)
	@if patch $(PATCH_ARGS) --dry-run -d $(SCAN_ENABLE_BUILD) -i $(CURDIR)/$(CORE_RESET_PATCH); then \
	  echo "CORE RESET PATCH PASS (applies to release 1.4.1's copy without fuzz)"; \
	else \
	  echo "CORE RESET PATCH FAIL (does not apply to release 1.4.1's copy)"; \
	  exit 1; \
	fi

# A copy whose head register no longer reads as the patch expects must
# refuse it.
core-reset-patch-bad: $(SCAN_ENABLE_RTL)
	rm -rf $(CORE_RESET_BUILD)/bad
	mkdir -p $(CORE_RESET_BUILD)/bad
	cp -r $(SCAN_ENABLE_BUILD)/rtl $(CORE_RESET_BUILD)/bad/
	sed -i "s/head_data <= '0;/head_data <= 128'd0;/" $(CORE_RESET_BUILD)/bad/rtl/hub_port.sv
	scripts/expect_fail.sh "FAILED" patch $(PATCH_ARGS) --dry-run -d $(CORE_RESET_BUILD)/bad -i $(CURDIR)/$(CORE_RESET_PATCH)

$(CORE_RESET_BUILD)/rtl.sha256: FORCE
	$(call checksum,$(RTL) $(SCAN_ENABLE_PATCH) $(CORE_RESET_PATCH),)

$(CORE_RESET_RTL) &: $(CORE_RESET_BUILD)/rtl.sha256 $(SCAN_ENABLE_RTL)
	rm -rf $(CORE_RESET_BUILD)/rtl
	mkdir -p $(CORE_RESET_BUILD)
	cp -r $(SCAN_ENABLE_BUILD)/rtl $(CORE_RESET_BUILD)/
	patch $(PATCH_ARGS) -d $(CORE_RESET_BUILD) -i $(CURDIR)/$(CORE_RESET_PATCH)

$(CORE_RESET_DESIGN): design.json $(CORE_RESET_RTL)
	$(call design_copy,$(CORE_RESET_BUILD),+test=reset_edge)

core-reset-rtl: $(CORE_RESET_DESIGN)

# The reset edge test on release 1.4.2's copy, and on release 1.4.1's,
# whose registers clear one edge earlier, where it must fail.
reset_edge_sim = env SIM_RESULT=BENCH tools/run_sim.sh $(CORE_RESET_BUILD)/reset_edge$(1).log mullein_hil_tb 1 \
  $(2) model/mullein_model_pkg.sv tb/mullein_hil_tb.sv +incdir+tb +test=reset_edge

core-reset-test: $(CORE_RESET_RTL)
	$(call reset_edge_sim,,$(CORE_RESET_RTL))

core-reset-test-bad: $(SCAN_ENABLE_RTL)
	scripts/expect_fail.sh "BENCH FAIL" $(call reset_edge_sim,_bad,$(SCAN_ENABLE_RTL))

# Release 1.4.2's synthesized netlist, the reference that sign-off proves
# the final netlist against, from the patched copy with release 1.4's
# script and constraints.
CORE_RESET_NETLIST := $(CORE_RESET_BUILD)/synth/$(TOP).v

$(CORE_RESET_NETLIST): $(CORE_RESET_RTL) tools/synth.tcl tools/tools.mk $(SDC)
	@mkdir -p $(dir $@)
	$(call synthesize,$(abspath $(CORE_RESET_RTL))) > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }

core-reset-synth: $(CORE_RESET_NETLIST)

# ------------------------------------------------------------------ equivalence
# Release 1.4.2's final netlist against its RTL copy, with scan_en and
# test_mode held at 0 and the scan outputs removed, and once with a swapped
# gate, which must fail. Held at 0, both test enables leave every gate to
# its functional enable, so this proof cannot see release 1.4.1's change,
# which the capture proof below sees. The hints are the stages of release
# 1.4's synthesis, because both changes keep its cells and structure.

SCAN_ENABLE_EQUIV := $(SCAN_ENABLE_BUILD)/equiv

scan-enable-equiv: $(RESET_TREE_GDS) $(NETLIST) $(CORE_RESET_RTL)
	REFERENCE_RTL="$(CORE_RESET_RTL)" $(EQUIVALENCE_RUN) $(CHANGED_LAYOUT)/6_final.odb $(dir $(NETLIST)) \
	  $(SCAN_ENABLE_EQUIV)

scan-enable-equiv-bad: $(RESET_TREE_GDS) $(NETLIST) $(CORE_RESET_RTL)
	REFERENCE_RTL="$(CORE_RESET_RTL)" $(EQUIVALENCE_RUN) $(CHANGED_LAYOUT)/6_final.odb $(dir $(NETLIST)) \
	  $(SCAN_ENABLE_EQUIV)_bad break

# ------------------------------------------------------------------ capture proof
# The same proof in the scan capture cycle, with test_mode at 1 and scan_en
# at 0, where release 1.4.1's change acts: release 1.4.2's final netlist
# must equal its RTL copy. The bad input is release 1.4's final netlist,
# whose register gates all stand open in that cycle, against release
# 1.4.1's copy, so that it differs at the gates' enables alone; against
# release 1.4.2's copy the proof reports the core reset's registers first.

scan-enable-capture-equiv: $(RESET_TREE_GDS) $(NETLIST) $(CORE_RESET_RTL)
	PROOF_MODE=capture REFERENCE_RTL="$(CORE_RESET_RTL)" $(EQUIVALENCE_RUN) $(CHANGED_LAYOUT)/6_final.odb \
	  $(dir $(NETLIST)) $(SCAN_ENABLE_EQUIV)_capture

scan-enable-capture-equiv-bad: $(ECO_GDS) $(NETLIST) $(SCAN_ENABLE_RTL)
	PROOF_MODE=capture REFERENCE_RTL="$(SCAN_ENABLE_RTL)" DIFFERS_AT="u_icg" $(EQUIVALENCE_RUN) \
	  $(FINAL_LAYOUT)/6_final.odb $(dir $(NETLIST)) $(SCAN_ENABLE_EQUIV)_capture_bad differs
