# ------------------------------------------------------------------------------
# eco.mk : RTL patch of release 1.4.1 and its synthesized reference
# ------------------------------------------------------------------------------

# Release 1.4.1 moves the test enable of the register gates from test_mode
# to scan_en. rtl/ keeps the text that release 1.4 is built from, so the
# patch is applied to a copy, and that copy, synthesized by the project's
# script, is the reference for the changed layout's equivalence.

SCAN_ENABLE_PATCH   := eco/scan_enable.patch
SCAN_ENABLE_BUILD   := build/scan_enable
SCAN_ENABLE_RTL     := $(RTL:rtl/%=$(SCAN_ENABLE_BUILD)/rtl/%)
SCAN_ENABLE_NETLIST := $(SCAN_ENABLE_BUILD)/synth/$(TOP).v
PATCH_ARGS          := -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch

.PHONY: scan-enable-patch scan-enable-patch-bad scan-enable-reference scan-enable-equiv scan-enable-equiv-bad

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

# ------------------------------------------------------------------ reference

$(SCAN_ENABLE_BUILD)/synth.sha256: $(SDC) FORCE
	$(call checksum,$(RTL) $(SCAN_ENABLE_PATCH) tools/synth.tcl tools/tools.mk $(SDC_SOURCES),LANES=$(LANES))

$(SCAN_ENABLE_NETLIST): $(SCAN_ENABLE_BUILD)/synth.sha256
	rm -rf $(SCAN_ENABLE_BUILD)/rtl $(dir $@)
	mkdir -p $(dir $@)
	cp -r rtl $(SCAN_ENABLE_BUILD)/
	patch $(PATCH_ARGS) -d $(SCAN_ENABLE_BUILD) -i $(CURDIR)/$(SCAN_ENABLE_PATCH)
	/usr/bin/time -f 'synth: %e s' env PROJECT_ROOT=$(CURDIR) SYNTH_OUT=$(CURDIR)/$(dir $@) \
	  DESIGN_NAME=$(TOP) SYNTH_SDC=$(CURDIR)/$(SDC) LANES=$(LANES) SYNTH_RTL="$(abspath $(SCAN_ENABLE_RTL))" \
	  $(SYNTHESIZE) 2>&1 | tee $(dir $@)synth.log

scan-enable-reference: $(SCAN_ENABLE_NETLIST)

# ------------------------------------------------------------------ equivalence
# Release 1.4.1's final netlist against the patched RTL copy, with scan_en
# and test_mode held at 0 and the scan outputs removed, and once with a
# swapped gate, which must fail. Held at 0, both test enables leave every
# gate to its functional enable, so this proof cannot see the change
# itself, which the scan capture simulation tests. The hints are the
# stages of release 1.4's synthesis, because the metal-only change keeps
# its cells and structure, and with them the proof takes about 10 s
# against 829 s of the 1200 s budget with the patched synthesis's stages.

SCAN_ENABLE_EQUIV := $(SCAN_ENABLE_BUILD)/equiv

scan-enable-equiv: $(SCAN_ENABLE_GDS) $(NETLIST) $(SCAN_ENABLE_NETLIST)
	REFERENCE_RTL="$(SCAN_ENABLE_RTL)" $(EQUIVALENCE_RUN) $(CHANGED_LAYOUT)/6_final.odb $(dir $(NETLIST)) \
	  $(SCAN_ENABLE_EQUIV)

scan-enable-equiv-bad: $(SCAN_ENABLE_GDS) $(NETLIST) $(SCAN_ENABLE_NETLIST)
	REFERENCE_RTL="$(SCAN_ENABLE_RTL)" $(EQUIVALENCE_RUN) $(CHANGED_LAYOUT)/6_final.odb $(dir $(NETLIST)) \
	  $(SCAN_ENABLE_EQUIV)_bad break
