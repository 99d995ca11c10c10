# ------------------------------------------------------------------------------
# bist_compared.mk : release 1.1 functional ECO on the released tile
# ------------------------------------------------------------------------------

ECO_NAME     := bist_compared
ECO_DIR      := build/$(ECO_NAME)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO_NAME)_*.patch))
ECO_DESIGN   := $(ECO_SRC)/design.json
ECO_SYNTH    := $(ECO_DIR)/synth/$(TOP).v
ECO_CONFIG   := signoff/$(TOP)_$(ECO_NAME).toml

.PHONY: $(ECO_NAME)-source $(ECO_NAME)-synth

# ------------------------------------------------------------------ patched copy
# The released RTL and testbench are copied and patched, so that rtl/ and
# tb/ stay as released. A patch that no longer applies exactly stops make.

$(ECO_DIR)/source.sha256: FORCE
	$(call checksum,design.json $(RTL) $(wildcard tb/*) $(ECO_PATCHES) scripts/patched_design.py,)

$(ECO_DESIGN): $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	scripts/patched_design.py design.json $(ECO_SRC) > $@

$(ECO_NAME)-source: $(ECO_DESIGN)

# ------------------------------------------------------------------ resynthesis
# The patched RTL is synthesized as the released RTL was. The netlist is the
# reference of the ECO's equivalence check, not a layout input.

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

$(ECO_SYNTH): $(ECO_DESIGN) $(SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(dir $@)
	env PROJECT_ROOT=$(CURDIR) SYNTH_OUT=$(CURDIR)/$(dir $@) DESIGN_NAME=$(TOP) SYNTH_SDC=$(CURDIR)/$(SDC) \
	  LANES=$(LANES) SYNTH_RTL="$(abspath $(ECO_RTL))" $(SYNTHESIZE) 2>&1 | tee $(dir $@)synth.log

$(ECO_NAME)-synth: $(ECO_SYNTH)

# ------------------------------------------------------------------ layout ECO
# A flow variant of its own starts from the released routed and
# hold-repaired database. The final report, the GDS merge and the picture
# then finish it as they do the release.

ECO_LAYOUT   := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/$(TOP)/$(ECO_NAME)
ECO_LAYOUT_GDS := $(ECO_LAYOUT)/6_final.gds
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_NAME) ROUTE_LAYERS_TCL=$(ROUTE_LAYERS_TCL)
ECO_LAYOUT_SOURCES := flow/config.mk tools/route_layers.tcl $(addprefix flow/,bist_compared.tcl fence_legalize.tcl domains.tcl \
                      final_supplies.tcl final_report.tcl picture.tcl)

$(ECO_DIR)/layout.sha256: $(ECO_GDS) FORCE
	$(call checksum,$(ECO_GDS) $(ECO_LAYOUT_SOURCES) tools/tools.mk,)

$(ECO_LAYOUT_GDS): $(ECO_DIR)/layout.sha256
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_LAYOUT)/6_0_$(ECO_NAME).odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_LAYOUT)/6_0_$(ECO_NAME).sdc
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_LAYOUT)/1_2_yosys.v
	/usr/bin/time -f '$(ECO_NAME): %e s' $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/bist_compared.tcl \
	  RUN_LOG_NAME_STEM=6_0_$(ECO_NAME)
	/usr/bin/time -f '$(ECO_NAME) final: %e s' $(ECO_FLOW_MAKE) do-6_report do-gds
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_report
	PICTURE_DEF=$(CURDIR)/$(ECO_LAYOUT)/6_final.def PICTURE_FILE=$(CURDIR)/$(ECO_DIR)/layout.png \
	  $(PICTURE) flow/picture.tcl > $(ECO_DIR)/layout_picture.log 2>&1

$(ECO_NAME): $(ECO_LAYOUT_GDS)
.PHONY: $(ECO_NAME)
