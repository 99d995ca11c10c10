# ------------------------------------------------------------------------------
# views.mk : hand-off views of the final tile and their checks
# ------------------------------------------------------------------------------

VIEW_MODES      := func solver_off
VIEW_CORNERS    := slow typ fast
VIEW_RUNS       := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
VIEW_VARIANT    ?= reset_tree
VIEW_SOURCE     ?= $(RESET_TREE_RESULTS)
VIEW_GDS        ?= $(RESET_TREE_GDS)
VIEW_COMMITTED  ?= views
VIEW_DEF        := $(VIEW_SOURCE)/6_final.def
VIEW_DB         := $(VIEW_SOURCE)/6_final.odb
VIEW_SDC_DIR    := $(VIEWS)/constraints
VIEW_CONSTRAINTS = $(patsubst constraints/%,$(VIEW_SDC_DIR)/%,$(wildcard constraints/*.sdc))
COMMITTED_VIEWS := $(TOP).lef $(VIEW_RUNS:%=$(TOP)_%.lib)

VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v .pg.v $(VIEW_CORNERS:%=_%.spef) _func.sdc _solver_off.sdc _shift.sdc \
              _130_func.sdc _130_solver_off.sdc) \
              $(VIEW_RUNS:%=$(VIEWS)/$(TOP)_%.lib)

VIEW_ENV  = FLOW_VARIANT=$(VIEW_VARIANT) LOG_DIR=$(CURDIR)/$(VIEWS)/logs VIEW_DIR=$(CURDIR)/$(VIEWS) \
            FINAL_DB=$(CURDIR)/$(VIEW_DB) FINAL_DEF=$(CURDIR)/$(VIEW_DEF) VIEW_LAYOUT=$(VIEW_DEF)
VIEW_MAKE = $(FLOW_MAKE) $(VIEW_ENV) run

# The router has no RC adjustment and writes SPEF in a fixed unit of 1 pF, so
# OpenROAD extracts and scales the corner parasitics, from the DEF.
VIEW_OPENROAD_MAKE = $(MAKE) $(FLOW_ARGS) OPENROAD_EXE=openroad $(VIEW_ENV) run

.PHONY: views views-update views-checks check-lef check-lef-bad views-compare views-compare-bad \
        views-diff views-diff-bad

views: $(VIEW_FILES)

# ------------------------------------------------------------------ layout, netlists, parasitics

$(VIEWS)/$(TOP).gds: $(VIEW_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v &: $(VIEW_GDS) flow/config.mk flow/views_netlist.tcl
	@mkdir -p $(VIEWS)
	/usr/bin/time -f 'views netlist: %e s' $(VIEW_MAKE) RUN_SCRIPT=$(CURDIR)/flow/views_netlist.tcl \
	  RUN_LOG_NAME_STEM=views_netlist

$(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef) &: $(VIEW_GDS) flow/config.mk flow/views_parasitics.tcl
	@mkdir -p $(VIEWS)
	/usr/bin/time -f 'views parasitics: %e s' $(VIEW_OPENROAD_MAKE) RUN_SCRIPT=$(CURDIR)/flow/views_parasitics.tcl \
	  RUN_LOG_NAME_STEM=views_parasitics

# ------------------------------------------------------------------ abstract

$(VIEWS)/$(TOP).lef: $(VIEW_GDS) flow/config.mk flow/views_abstract.tcl flow/views_banner.tcl
	@mkdir -p $(VIEWS)
	/usr/bin/time -f 'views abstract: %e s' $(VIEW_MAKE) RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl \
	  RUN_LOG_NAME_STEM=views_abstract

# ------------------------------------------------------------------ constraints and timing models
# Each timing model is written in a session of its own with one corner
# loaded, from constraints without the driving cells, which would
# otherwise count into every arc of the model. The models are written at
# the 130 MHz grade; the constraints are handed off for both grades.

$(VIEW_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc $(VIEWS)/$(TOP)_slow.spef flow/config.mk flow/views_timing.tcl \
                       flow/views_session.tcl
	/usr/bin/time -f 'views $* constraints: %e s' $(VIEW_MAKE) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl \
	  RUN_LOG_NAME_STEM=views_$*_sdc VIEW_KIND=sdc VIEW_MODE=$* VIEW_CORNER=slow VIEW_SDC=$(CURDIR)/$<

define view_model
$(VIEWS)/$(TOP)_$(1)_$(2).lib: $(VIEW_CONSTRAINTS) $(VIEWS)/$(TOP)_$(2).spef flow/config.mk flow/views_timing.tcl \
                               flow/views_banner.tcl flow/views_session.tcl
	/usr/bin/time -f 'views $(1) $(2): %e s' $(VIEW_MAKE) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl \
	  RUN_LOG_NAME_STEM=views_$(1)_$(2) VIEW_KIND=model VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  VIEW_SDC=$(CURDIR)/$(VIEW_SDC_DIR)/$(TOP)_130_$(1).sdc
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# ------------------------------------------------------------------ committed views
# The abstract and the timing models are committed under views/. Sign-off's
# rebuilt check compares them with a fresh build.

views-update: $(COMMITTED_VIEWS:%=$(VIEWS)/%)
	@mkdir -p $(VIEW_COMMITTED)
	cp $^ $(VIEW_COMMITTED)/

# ------------------------------------------------------------------ checks

views-checks: check-lef check-lef-bad views-compare views-compare-bad

CHECK_LEF ?= $(VIEWS)/$(TOP).lef
LEF_CHECK_ENV = CHECK_DEF=$(VIEW_DEF) FEED_CONFIG=signoff/$(TOP)_common.toml

check-lef: $(CHECK_LEF)
	CHECK_LEF=$(CHECK_LEF) $(LEF_CHECK_ENV) $(CHECK_OPENROAD) scripts/check_lef.tcl

check-lef-bad: $(CHECK_LEF)
	@mkdir -p $(VIEWS)/bad
	awk '$$1 == "PIN" {pin = $$2} pin == "hub_in_data[0]" && $$1 == "RECT" {$$2 += 4.32; $$4 += 4.32} \
	  $$1 == "END" && $$2 == pin {pin = ""} {print}' $(CHECK_LEF) > $(VIEWS)/bad/moved_pin.lef
	CHECK_LEF=$(VIEWS)/bad/moved_pin.lef $(LEF_CHECK_ENV) \
	  scripts/expect_fail.sh "signal pin positions" $(CHECK_OPENROAD) scripts/check_lef.tcl
	sed '/^  PIN VDD_SW$$/,/^  END VDD_SW$$/d' $(CHECK_LEF) > $(VIEWS)/bad/no_switched_supply.lef
	CHECK_LEF=$(VIEWS)/bad/no_switched_supply.lef $(LEF_CHECK_ENV) \
	  scripts/expect_fail.sh "supply pins" $(CHECK_OPENROAD) scripts/check_lef.tcl

# Each model against flat timing of the layout at its own mode and corner.
# The limit of 10 ps is about a tenth of a percent of the clk period, well
# above the table interpolation seen on the final layout.

VIEW_COMPARE_LIMIT_PS := 10
VIEW_COMPARE_ENV       = VIEW_DIR=$(VIEWS) VIEW_KIND=table VIEW_COMPARE_LIMIT_PS=$(VIEW_COMPARE_LIMIT_PS)

define view_compare
$(VIEWS)/compare/$(1)_$(2).tsv: $(VIEWS)/$(TOP)_$(1)_$(2).lib flow/views_compare.tcl flow/views_session.tcl \
                                    flow/timing_paths.tcl
	$(VIEW_MAKE) RUN_SCRIPT=$(CURDIR)/flow/views_compare.tcl RUN_LOG_NAME_STEM=views_compare_$(1)_$(2) \
	  VIEW_KIND=measure VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(CURDIR)/$(VIEW_SDC_DIR)/$(TOP)_130_$(1).sdc
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_compare,$(mode),$(corner)))))

views-compare: $(VIEW_RUNS:%=$(VIEWS)/compare/%.tsv)
	VIEW_RUNS="$(VIEW_RUNS)" VIEW_COMPARE_DIR=$(VIEWS)/compare $(VIEW_COMPARE_ENV) tclsh flow/views_compare.tcl

# The slow model against flat timing at the fast corner.
views-compare-bad: $(VIEWS)/$(TOP)_func_slow.lib $(VIEWS)/$(TOP)_fast.spef $(VIEW_CONSTRAINTS)
	rm -rf $(VIEWS)/bad/compare
	$(VIEW_MAKE) RUN_SCRIPT=$(CURDIR)/flow/views_compare.tcl RUN_LOG_NAME_STEM=views_compare_bad \
	  VIEW_KIND=measure VIEW_MODE=func VIEW_CORNER=fast VIEW_SDC=$(CURDIR)/$(VIEW_SDC_DIR)/$(TOP)_130_func.sdc \
	  VIEW_MODEL=$(CURDIR)/$(VIEWS)/$(TOP)_func_slow.lib VIEW_COMPARE_DIR=$(CURDIR)/$(VIEWS)/bad/compare
	VIEW_RUNS=func_fast VIEW_COMPARE_DIR=$(VIEWS)/bad/compare $(VIEW_COMPARE_ENV) \
	  scripts/expect_fail.sh "VIEW COMPARE FAIL" tclsh flow/views_compare.tcl

# ------------------------------------------------------------------ differences from a release
# The models in VIEWS against a release's, arc by arc. The models are read
# as they stand and are not rebuilt here, so that the views of another
# build can be compared. A missing model fails the compare.

VIEW_REFERENCE   ?= views/1.3
VIEW_DIFF_REPORT ?= $(VIEWS)/diff_$(notdir $(VIEW_REFERENCE)).txt
VIEW_DIFF_BAD    := $(VIEWS)/bad/lib_cut

views-diff:
	/usr/bin/time -f 'views diff: %e s' python3 scripts/compare_lib.py $(VIEWS) $(VIEW_REFERENCE) \
	  $(VIEW_DIFF_REPORT) --top $(TOP) --runs $(VIEW_RUNS)

# The reference against a copy of itself with one model cut at half its
# length, inside the cell, so that the check needs no build.
views-diff-bad:
	rm -rf $(VIEW_DIFF_BAD)
	mkdir -p $(VIEW_DIFF_BAD)
	cp $(VIEW_RUNS:%=$(VIEW_REFERENCE)/$(TOP)_%.lib) $(VIEW_DIFF_BAD)/
	lines=$$(wc -l < $(VIEW_REFERENCE)/$(TOP)_func_slow.lib); \
	  head -n $$((lines / 2)) $(VIEW_REFERENCE)/$(TOP)_func_slow.lib > $(VIEW_DIFF_BAD)/$(TOP)_func_slow.lib
	scripts/expect_fail.sh "LIB COMPARE FAIL .*end of file inside" python3 scripts/compare_lib.py \
	  $(VIEW_REFERENCE) $(VIEW_DIFF_BAD) $(VIEW_DIFF_BAD).txt --top $(TOP) --runs $(VIEW_RUNS)
