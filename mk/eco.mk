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

.PHONY: scan-enable-patch scan-enable-patch-bad scan-enable-reference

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
