# ------------------------------------------------------------------------------
# eco.mk : RTL patch of release 1.4.1 and its proofs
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

# design.json with the copy's files in place of rtl/
$(SCAN_ENABLE_DESIGN): design.json $(SCAN_ENABLE_RTL)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(SCAN_ENABLE_BUILD) $@
	for name in $$(python3 -c 'import json; print(" ".join(json.load(open("$@"))["files"]))'); do \
	  test -f $$name || { echo "scan enable design: no file $$name"; exit 1; }; \
	done

scan-enable-rtl: $(SCAN_ENABLE_DESIGN)

# ------------------------------------------------------------------ equivalence
# Release 1.4.1's final netlist against the patched RTL copy, with scan_en
# and test_mode held at 0 and the scan outputs removed, and once with a
# swapped gate, which must fail. Held at 0, both test enables leave every
# gate to its functional enable, so this proof cannot see the change
# itself, which the capture proof below sees. The hints are the stages of
# release 1.4's synthesis, because the metal-only change keeps its cells
# and structure, and with them the proof takes about 10 s.

SCAN_ENABLE_EQUIV := $(SCAN_ENABLE_BUILD)/equiv

scan-enable-equiv: $(SCAN_ENABLE_GDS) $(NETLIST) $(SCAN_ENABLE_RTL)
	REFERENCE_RTL="$(SCAN_ENABLE_RTL)" $(EQUIVALENCE_RUN) $(CHANGED_LAYOUT)/6_final.odb $(dir $(NETLIST)) \
	  $(SCAN_ENABLE_EQUIV)

scan-enable-equiv-bad: $(SCAN_ENABLE_GDS) $(NETLIST) $(SCAN_ENABLE_RTL)
	REFERENCE_RTL="$(SCAN_ENABLE_RTL)" $(EQUIVALENCE_RUN) $(CHANGED_LAYOUT)/6_final.odb $(dir $(NETLIST)) \
	  $(SCAN_ENABLE_EQUIV)_bad break

# ------------------------------------------------------------------ capture proof
# The same proof in the scan capture cycle, with test_mode at 1 and scan_en
# at 0, where the change acts: release 1.4.1's final netlist must equal the
# patched RTL. Release 1.4's final netlist, whose register gates all stand
# open in that cycle, must differ from it at the gates' enables, and is the
# bad input.

scan-enable-capture-equiv: $(SCAN_ENABLE_GDS) $(NETLIST) $(SCAN_ENABLE_RTL)
	PROOF_MODE=capture REFERENCE_RTL="$(SCAN_ENABLE_RTL)" $(EQUIVALENCE_RUN) $(CHANGED_LAYOUT)/6_final.odb \
	  $(dir $(NETLIST)) $(SCAN_ENABLE_EQUIV)_capture

scan-enable-capture-equiv-bad: $(ECO_GDS) $(NETLIST) $(SCAN_ENABLE_RTL)
	PROOF_MODE=capture REFERENCE_RTL="$(SCAN_ENABLE_RTL)" DIFFERS_AT="u_icg" $(EQUIVALENCE_RUN) \
	  $(FINAL_LAYOUT)/6_final.odb $(dir $(NETLIST)) $(SCAN_ENABLE_EQUIV)_capture_bad differs
