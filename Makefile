# ------------------------------------------------------------------------------
# Makefile : synthesis and layout of the tile
# ------------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_BUILD := build/flow
TOP        := mullein_hil

include tools/tools.mk

# ------------------------------------------------------------------ inputs

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(if $(wildcard constraints/$(TOP)_130_func.sdc),constraints/$(TOP)_130_func.sdc,$(FLOW_BUILD)/placeholder.sdc)
SDC_SOURCES := $(SDC) $(filter-out $(SDC),$(wildcard constraints/*.sdc))
FLOW_SDC    := $(if $(wildcard constraints/$(TOP)_flow.sdc),constraints/$(TOP)_flow.sdc,$(SDC))
FLOORPLAN_SOURCES := flow/config.mk $(addprefix flow/,outline.tcl floorplan.tcl scan_swap.tcl pins.tcl \
                     tracks.tcl fastroute.tcl pdn.tcl domains.tcl bank_straps.tcl floorplan_def.tcl)
PLACE_SOURCES     := flow/config.mk $(addprefix flow/,global_place_hook.tcl scan_stitch.tcl distributions.tcl spares.tcl port_registers.tcl domains.tcl place_repair.tcl clock_gates.tcl test_enable.tcl fastroute.tcl \
                     place_report.tcl picture.tcl)
CTS_SOURCES       := flow/config.mk $(addprefix flow/,clock_tree.tcl fence_legalize.tcl domains.tcl cts_repair.tcl reset_path.tcl hub_clock.tcl \
                     test_enable.tcl gate_balance.tcl fastroute.tcl)
ROUTE_SOURCES     := flow/config.mk $(addprefix flow/,route_repair.tcl reset_path.tcl route_antennas.tcl fence_legalize.tcl \
                     domains.tcl fastroute.tcl)
FINAL_SOURCES     := flow/config.mk $(addprefix flow/,final_supplies.tcl domains.tcl final_report.tcl picture.tcl)
ECO_SOURCES       := flow/config.mk $(addprefix flow/,eco.tcl reset_path.tcl route_violations.tcl fence_legalize.tcl \
                     domains.tcl final_supplies.tcl final_report.tcl)

NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/$(TOP)/base
FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
PLACE_DB     := $(RESULTS)/3_place.odb
CTS_DB       := $(RESULTS)/4_cts.odb
ROUTE_DB     := $(RESULTS)/5_route.odb
FINAL_GDS    := $(RESULTS)/6_final.gds
ECO_RESULTS  := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/$(TOP)/eco
ECO_GDS      := $(ECO_RESULTS)/6_final.gds
VIEWS        := build/views

# A stage runs again when the checksums of its inputs change. Each stamp
# is rewritten only when its contents differ, so dates alone never start
# a stage. Each stage removes only its own results, because a later stage
# whose inputs come out equal is not run again and keeps its own.
define checksum
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan place cts route final layout eco eco-picture spares-picture scan-enable scan-enable-picture reset-tree reset-tree-picture views clean FORCE
all: place

# ------------------------------------------------------------------ constraints
# Until the functional constraints exist, the clocks alone stand in.

$(FLOW_BUILD)/placeholder.sdc:
	@mkdir -p $(dir $@)
	printf 'create_clock -name clk -period 7.692 [get_ports clk]\ncreate_clock -name aclk -period 15.384 [get_ports aclk]\n' > $@

# ------------------------------------------------------------------ synthesis

$(FLOW_BUILD)/synth.sha256: $(SDC) FORCE
	$(call checksum,$(RTL) tools/synth.tcl tools/tools.mk $(SDC_SOURCES),LANES=$(LANES))

# Synthesis of the target's folder, from the RTL files given (design.json's
# when none are)
synthesize = env PROJECT_ROOT=$(CURDIR) SYNTH_OUT=$(CURDIR)/$(dir $@) DESIGN_NAME=$(TOP) SYNTH_SDC=$(CURDIR)/$(SDC) \
  LANES=$(LANES) SYNTH_RTL="$(1)" $(SYNTHESIZE)

$(NETLIST): $(FLOW_BUILD)/synth.sha256
	@mkdir -p $(dir $@)
	/usr/bin/time -f 'synth: %e s' $(call synthesize,$(if $(filter command line,$(origin RTL)),$(abspath $(RTL)))) \
	  2>&1 | tee $(dir $@)synth.log

synth: $(NETLIST)

# ------------------------------------------------------------------ floorplan

$(FLOW_BUILD)/floorplan.sha256: $(NETLIST) FORCE
	$(call checksum,$(NETLIST) $(SDC_SOURCES) $(FLOORPLAN_SOURCES) tools/tools.mk,)

$(FLOORPLAN_DB): $(FLOW_BUILD)/floorplan.sha256
	rm -rf $(RESULTS)/[12]_*
	/usr/bin/time -f 'floorplan: %e s' $(FLOW_MAKE) do-yosys do-1_synth do-floorplan
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/floorplan_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def

floorplan: $(FLOORPLAN_DB)

# ------------------------------------------------------------------ placement

$(FLOW_BUILD)/place.sha256: $(FLOORPLAN_DB) FORCE
	$(call checksum,$(FLOORPLAN_DB) $(PLACE_SOURCES) tools/tools.mk,)

$(PLACE_DB): $(FLOW_BUILD)/place.sha256
	rm -f $(RESULTS)/3_*
	/usr/bin/time -f 'place: %e s' $(FLOW_MAKE) do-place
	/usr/bin/time -f 'place report: %e s' $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_place_report PLACE_REPORT_DIR=$(CURDIR)/$(FLOW_BUILD)
	PICTURE_DEF=$(CURDIR)/$(FLOW_BUILD)/3_place.def PICTURE_FILE=$(CURDIR)/$(FLOW_BUILD)/place.png \
	  $(PICTURE) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

place: $(PLACE_DB)

# ------------------------------------------------------------------ clock tree

$(FLOW_BUILD)/cts.sha256: $(PLACE_DB) FORCE
	$(call checksum,$(PLACE_DB) $(CTS_SOURCES) tools/tools.mk,)

$(CTS_DB): $(FLOW_BUILD)/cts.sha256
	rm -f $(RESULTS)/4_*
	/usr/bin/time -f 'cts: %e s' $(FLOW_MAKE) do-cts

cts: $(CTS_DB)

# ------------------------------------------------------------------ routing

$(FLOW_BUILD)/route.sha256: $(CTS_DB) FORCE
	$(call checksum,$(CTS_DB) $(ROUTE_SOURCES) tools/tools.mk,)

$(ROUTE_DB): $(FLOW_BUILD)/route.sha256
	rm -f $(RESULTS)/5_*
	/usr/bin/time -f 'route: %e s' $(FLOW_MAKE) do-route

route: $(ROUTE_DB)

# ------------------------------------------------------------------ final database, DEF and GDS

$(FLOW_BUILD)/final.sha256: $(ROUTE_DB) FORCE
	$(call checksum,$(ROUTE_DB) $(FINAL_SOURCES) tools/tools.mk,)

$(FINAL_GDS): $(FLOW_BUILD)/final.sha256
	rm -f $(RESULTS)/6_*
	/usr/bin/time -f 'final: %e s' $(FLOW_MAKE) do-finish do-gds
	/usr/bin/time -f 'final report: %e s' $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl \
	  RUN_LOG_NAME_STEM=6_final_report
	PICTURE_DEF=$(CURDIR)/$(RESULTS)/6_final.def PICTURE_FILE=$(CURDIR)/$(FLOW_BUILD)/layout.png \
	  $(PICTURE) flow/picture.tcl > $(FLOW_BUILD)/layout_picture.log 2>&1

final: $(FINAL_GDS)

layout: $(FINAL_GDS)

# ------------------------------------------------------------------ ECO on the routed tile
# Hold, slew, load and fanout are repaired on extracted parasitics in a
# variant of its own, which the final report and the GDS merge then
# finish as they do the base run.

ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco

$(FLOW_BUILD)/eco.sha256: $(FINAL_GDS) FORCE
	$(call checksum,$(FINAL_GDS) $(ECO_SOURCES) tools/tools.mk,)

$(ECO_GDS): $(FLOW_BUILD)/eco.sha256
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco.sdc
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	/usr/bin/time -f 'eco: %e s' $(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	/usr/bin/time -f 'eco final: %e s' $(ECO_MAKE) do-6_report do-gds
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_report

eco: $(ECO_GDS)

# The picture of the final layout, after the ECO, as committed in doc/.
$(FLOW_BUILD)/eco_layout.png: $(ECO_GDS) flow/picture.tcl
	PICTURE_DEF=$(CURDIR)/$(ECO_RESULTS)/6_final.def PICTURE_FILE=$(CURDIR)/$@ \
	  $(PICTURE) flow/picture.tcl > $(FLOW_BUILD)/eco_picture.log 2>&1

eco-picture: $(FLOW_BUILD)/eco_layout.png

# The spare groups over the macros and the solver region, as committed in
# the run record of release 1.4.
SRAM_LEFS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_bist.lef)

$(FLOW_BUILD)/spares.png: $(ECO_GDS) scripts/spares_picture.py
	python3 scripts/spares_picture.py $(ECO_RESULTS)/6_final.def $@ $(SRAM_LEFS)

spares-picture: $(FLOW_BUILD)/spares.png

# ------------------------------------------------------------------ release 1.4.1: metal-only change
# The gate test enables move to scan_en on release 1.4's routed tile, in a
# variant of its own. The start must equal the committed base record of
# release 1.4, or the stage stops before it changes anything.

SCAN_ENABLE_MAKE    = $(FLOW_MAKE) FLOW_VARIANT=scan_enable
SCAN_ENABLE_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/$(TOP)/scan_enable
SCAN_ENABLE_GDS     := $(SCAN_ENABLE_RESULTS)/6_final.gds
SCAN_ENABLE_SOURCES := flow/config.mk flow/scan_enable.tcl flow/route_violations.tcl flow/final_report.tcl

$(FLOW_BUILD)/scan_enable.sha256: $(ECO_GDS) FORCE
	$(call checksum,$(ECO_GDS) $(SCAN_ENABLE_SOURCES) $(BASE_RECORD) tools/tools.mk,)

$(SCAN_ENABLE_GDS): $(FLOW_BUILD)/scan_enable.sha256
	rm -rf $(SCAN_ENABLE_RESULTS)
	$(MAKE) --no-print-directory base-record-check BASE_LAYOUT=$(ECO_RESULTS)/6_final.def
	mkdir -p $(SCAN_ENABLE_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(SCAN_ENABLE_RESULTS)/6_0_scan_enable.odb
	cp $(ECO_RESULTS)/6_final.sdc $(SCAN_ENABLE_RESULTS)/6_0_scan_enable.sdc
	cp $(ECO_RESULTS)/1_2_yosys.v $(SCAN_ENABLE_RESULTS)/1_2_yosys.v
	/usr/bin/time -f 'scan enable: %e s' $(SCAN_ENABLE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scan_enable.tcl \
	  RUN_LOG_NAME_STEM=6_0_scan_enable
	$(SCAN_ENABLE_MAKE) do-6_report do-gds
	$(SCAN_ENABLE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_report

scan-enable: $(SCAN_ENABLE_GDS)

# The picture of release 1.4.1's final layout, as committed in doc/.
$(FLOW_BUILD)/scan_enable_layout.png: $(SCAN_ENABLE_GDS) flow/picture.tcl
	PICTURE_DEF=$(CURDIR)/$(SCAN_ENABLE_RESULTS)/6_final.def PICTURE_FILE=$(CURDIR)/$@ \
	  $(PICTURE) flow/picture.tcl > $(FLOW_BUILD)/scan_enable_picture.log 2>&1

scan-enable-picture: $(FLOW_BUILD)/scan_enable_layout.png

# ------------------------------------------------------------------ release 1.4.2: reset assertion paths
# The reset synchronizers are clocked ahead of their leaves, the solver's
# moves beside u_clk_sw, and its registers that feed a clamp get a branch
# of their own, on release 1.4.1's routed tile, in a variant of its own.

RESET_TREE_MAKE    = $(FLOW_MAKE) FLOW_VARIANT=reset_tree
RESET_TREE_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/$(TOP)/reset_tree
RESET_TREE_GDS     := $(RESET_TREE_RESULTS)/6_final.gds
RESET_TREE_SOURCES := flow/config.mk flow/reset_tree.tcl flow/route_violations.tcl flow/fence_legalize.tcl \
                      flow/domains.tcl flow/final_report.tcl

$(FLOW_BUILD)/reset_tree.sha256: $(SCAN_ENABLE_GDS) FORCE
	$(call checksum,$(SCAN_ENABLE_GDS) $(RESET_TREE_SOURCES) tools/tools.mk,)

$(RESET_TREE_GDS): $(FLOW_BUILD)/reset_tree.sha256
	rm -rf $(RESET_TREE_RESULTS)
	mkdir -p $(RESET_TREE_RESULTS)
	cp $(SCAN_ENABLE_RESULTS)/6_final.odb $(RESET_TREE_RESULTS)/6_0_reset_tree.odb
	cp $(SCAN_ENABLE_RESULTS)/6_final.sdc $(RESET_TREE_RESULTS)/6_0_reset_tree.sdc
	cp $(SCAN_ENABLE_RESULTS)/1_2_yosys.v $(RESET_TREE_RESULTS)/1_2_yosys.v
	/usr/bin/time -f 'reset tree: %e s' $(RESET_TREE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/reset_tree.tcl \
	  RUN_LOG_NAME_STEM=6_0_reset_tree
	$(RESET_TREE_MAKE) do-6_report do-gds
	$(RESET_TREE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_report

reset-tree: $(RESET_TREE_GDS)

# The picture of release 1.4.2's final layout, as committed in doc/.
$(FLOW_BUILD)/reset_tree_layout.png: $(RESET_TREE_GDS) flow/picture.tcl
	PICTURE_DEF=$(CURDIR)/$(RESET_TREE_RESULTS)/6_final.def PICTURE_FILE=$(CURDIR)/$@ \
	  $(PICTURE) flow/picture.tcl > $(FLOW_BUILD)/reset_tree_picture.log 2>&1

reset-tree-picture: $(FLOW_BUILD)/reset_tree_layout.png

# ------------------------------------------------------------------ hand-off views

include mk/views.mk
include mk/two_tile.mk

# ------------------------------------------------------------------ housekeeping

clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/orfs $(FLOW_BUILD)/*.sha256 $(VIEWS)
include mk/checks.mk
include scripts/checks.mk
include mk/analysis.mk
include mk/eco.mk
include mk/reset.mk
