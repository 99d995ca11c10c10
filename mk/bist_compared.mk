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

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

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

# ------------------------------------------------------------------ unreached macro runs
# Each run holds one wrapper's test commands off inside the wrapper, which
# sign-off's mutant netlist does not keep, so they run here on the patched
# RTL. The released RTL reads the unreached macro as passed, and must fail.

UNREACHED_RUNS := bank trace
unreached_args_bank  := +test=bank +lane=2 +unreached_lane=2
unreached_args_trace := +test=trace +buffer=3 +unreached_buffer=3
unreached_tb = $(ECO_SRC)/tb/memory_fault_bind.sv $(ECO_SRC)/tb/mullein_hil_fault_tb.sv +period_ns=8.695
unreached_sim = env SIM_RESULT=BENCH tools/run_sim.sh $(ECO_DIR)/unreached/$(1)$(2).log mullein_hil_fault_tb 1 \
  $(3) $(unreached_tb) $(unreached_args_$(1))

.PHONY: $(ECO_NAME)-unreached $(ECO_NAME)-unreached-bad

$(ECO_NAME)-unreached: $(ECO_DESIGN)
	$(foreach run,$(UNREACHED_RUNS),$(call unreached_sim,$(run),,$(ECO_RTL)) | grep -E "NOTE|BENCH" && ) true

$(ECO_NAME)-unreached-bad: $(ECO_DESIGN)
	$(foreach run,$(UNREACHED_RUNS),scripts/expect_fail.sh "BENCH FAIL test=$(run)" \
	  $(call unreached_sim,$(run),_released,$(RTL)) && ) true

# ------------------------------------------------------------------ hand-off views of release 1.1
# The views of the ECO'd layout, built and checked as release 1.0's are.
# The abstract and the timing models are committed under views/1.1/.

ECO_VIEW_ARGS = VIEWS=$(ECO_DIR)/views VIEW_VARIANT=$(ECO_NAME) VIEW_SOURCE=$(ECO_LAYOUT) \
                VIEW_GDS=$(ECO_LAYOUT_GDS) VIEW_COMMITTED=views/1.1

.PHONY: $(ECO_NAME)-views $(ECO_NAME)-views-checks $(ECO_NAME)-views-update

$(ECO_NAME)-views: $(ECO_LAYOUT_GDS)
	$(MAKE) --no-print-directory views $(ECO_VIEW_ARGS)

$(ECO_NAME)-views-checks: $(ECO_NAME)-views
	$(MAKE) --no-print-directory views-checks $(ECO_VIEW_ARGS)

$(ECO_NAME)-views-update: $(ECO_NAME)-views
	$(MAKE) --no-print-directory views-update $(ECO_VIEW_ARGS)

# ------------------------------------------------------------------ sign-off of release 1.1
# The whole sign-off run on the ECO'd layout, the project's own checks on
# its netlist and views, the unreached macro runs, and the timing and power
# records of the signing run.

.PHONY: $(ECO_NAME)-bench $(ECO_NAME)-signoff $(ECO_NAME)-release

$(ECO_NAME)-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(CI_BUILD)/$(ECO_NAME)_bench

$(ECO_NAME)-signoff: $(ECO_LAYOUT_GDS) $(ECO_SYNTH) $(ECO_DESIGN) $(ECO_NAME)-views
	signoff run $(ECO_CONFIG) --out build/signoff/$(TOP)_$(ECO_NAME)
	$(MAKE) --no-print-directory checks checks-bad CHECK_DIR=$(ECO_DIR)/checks CHECK_RESULTS=$(ECO_LAYOUT) \
	  PLACED_DEF=$(ECO_LAYOUT)/6_final.def SIM_NETLIST=$(ECO_LAYOUT)/6_final.v SCAN_NETLIST=$(ECO_LAYOUT)/6_final.v
	$(MAKE) --no-print-directory $(ECO_NAME)-unreached $(ECO_NAME)-unreached-bad
	$(MAKE) --no-print-directory $(ECO_NAME)-views-checks
	$(MAKE) --no-print-directory $(ECO_NAME)-records

ECO_RECORD_ARGS = RECORD_DIR=$(ECO_DIR)/records RECORD_LAYOUT=$(ECO_LAYOUT) \
                  RECORD_PARASITICS=build/signoff/$(TOP)_$(ECO_NAME)/parasitics \
                  RECORD_POWER=build/signoff/$(TOP)_$(ECO_NAME)/power

.PHONY: $(ECO_NAME)-records

$(ECO_NAME)-records:
	$(MAKE) --no-print-directory timing-record timing-record-bad power-record power-record-bad $(ECO_RECORD_ARGS)

$(ECO_NAME)-release:
	signoff run $(ECO_CONFIG) --release --out build/signoff/$(TOP)_$(ECO_NAME)_release
