# ------------------------------------------------------------------------------
# two_tile.mk : ring hop between two tile models
# ------------------------------------------------------------------------------

TWO_TILE_VIEWS   ?= $(VIEWS)
TWO_TILE_DIR     ?= build/two_tile
TWO_TILE_CASE    := tests/cases/two_tile
TWO_TILE_RUNS    := func:slow func:fast solver_off:slow solver_off:fast
TWO_TILE_THREADS := 4

# Time left inside the tile at each ring port (specification, sections
# 14.2 and 19.1).
TWO_TILE_INSIDE_115 := 4.78
TWO_TILE_INSIDE_130 := 3.79

# The limit of the views compare. Flat timing reads each ring port at the
# load and slew that the top gave it, so the model and the flat tile meet
# at the same point of every table.
TWO_TILE_LIMIT_PS := 10

TWO_TILE_LIBS   = $(foreach run,$(TWO_TILE_RUNS),$(TWO_TILE_VIEWS)/$(TOP)_$(subst :,_,$(run)).lib)
TWO_TILE_INPUTS = $(TWO_TILE_LIBS) $(addprefix $(TWO_TILE_VIEWS)/$(TOP),.lef .v _slow.spef _fast.spef) \
                  $(TWO_TILE_VIEWS)/constraints/$(TOP)_130_func.sdc \
                  $(TWO_TILE_VIEWS)/constraints/$(TOP)_130_solver_off.sdc \
                  $(TWO_TILE_CASE)/two_tile.v $(TWO_TILE_CASE)/two_tile.sdc \
                  flow/two_tile_top.tcl flow/two_tile_flat.tcl flow/two_tile_check.tcl flow/timing_paths.tcl

# The chip's timer reads the models, so both the top and the flat tile
# are timed in OpenROAD, at most four threads a session.
TWO_TILE_MAKE = $(MAKE) $(FLOW_ARGS) NUM_CORES=$(TWO_TILE_THREADS) OPENROAD_EXE=openroad \
                WORK_HOME=$(CURDIR)/$(TWO_TILE_DIR)/orfs TWO_TILE_VIEWS=$(abspath $(TWO_TILE_VIEWS)) \
                TWO_TILE_CASE=$(CURDIR)/$(TWO_TILE_CASE) run

TWO_TILE_CHECK_ENV = TWO_TILE_LIMIT_PS=$(TWO_TILE_LIMIT_PS) TWO_TILE_INSIDE_115=$(TWO_TILE_INSIDE_115) \
                     TWO_TILE_INSIDE_130=$(TWO_TILE_INSIDE_130)
TWO_TILE_CHECK     = tclsh flow/two_tile_check.tcl

.PHONY: two-tile two-tile-bad

# ------------------------------------------------------------------ one session
# $(1) script stem, $(2) mode, $(3) corner, $(4) result folder, $(5) more
# variables. The session's log stays in the result folder and is shown
# only when the session fails.

define two_tile_session
	/usr/bin/time -f 'two-tile $(1) $(2) $(3): %e s' $(TWO_TILE_MAKE) RUN_SCRIPT=$(CURDIR)/flow/two_tile_$(1).tcl \
	  RUN_LOG_NAME_STEM=$(1)_$(2)_$(3) LOG_DIR=$(CURDIR)/$(4)/logs TWO_TILE_DIR=$(CURDIR)/$(4) \
	  TWO_TILE_MODE=$(2) TWO_TILE_CORNER=$(3) $(5) > /dev/null || { tail -n 20 $(4)/logs/$(1)_$(2)_$(3).log; exit 1; }

endef

# ------------------------------------------------------------------ the hop in every mode and corner

two-tile: $(TWO_TILE_INPUTS)
	rm -rf $(TWO_TILE_DIR)/good
	$(foreach run,$(TWO_TILE_RUNS),$(call two_tile_session,top,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(TWO_TILE_DIR)/good)$(call two_tile_session,flat,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(TWO_TILE_DIR)/good))
	$(TWO_TILE_CHECK_ENV) TWO_TILE_DIR=$(TWO_TILE_DIR)/good TWO_TILE_RUNS="$(TWO_TILE_RUNS)" $(TWO_TILE_CHECK) | tee $(TWO_TILE_DIR)/good/check.txt

# ------------------------------------------------------------------ bad inputs
# A copy of the slow functional model without the clock-to-output arcs of
# ring_out_valid must leave tile_b's ring_in_valid without a path. Its
# results, one removed and one cut short, must stop the check.

TWO_TILE_BAD := $(TWO_TILE_DIR)/bad

define two_tile_stops
	status=0; $(TWO_TILE_CHECK_ENV) TWO_TILE_DIR=$(2) TWO_TILE_RUNS=func:slow $(TWO_TILE_CHECK) > $(2).txt 2>&1 || status=$$?; \
	  grep "TWO TILE" $(2).txt; \
	  if [ $$status -ne 2 ] || ! grep -q "TWO TILE FAIL ($(1)" $(2).txt; then \
	    echo "BAD INPUT NOT CAUGHT: exit status $$status, expected 2 with '$(1)'"; exit 1; fi; \
	  echo "BAD INPUT CAUGHT: $(1)"
endef

two-tile-bad: $(TWO_TILE_INPUTS)
	rm -rf $(TWO_TILE_BAD)
	mkdir -p $(TWO_TILE_BAD)/cut
	awk '/pin\("ring_out_valid"\)/ {pin = 1} \
	  pin && /^ *timing\(\) *\{/ {skip = 1; depth = 0} \
	  skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next} \
	  pin && /^    \}$$/ {pin = 0} {print}' $(TWO_TILE_VIEWS)/$(TOP)_func_slow.lib > $(TWO_TILE_BAD)/$(TOP)_func_slow.lib
	$(call two_tile_session,top,func,slow,$(TWO_TILE_BAD)/cut,TWO_TILE_MODEL=$(CURDIR)/$(TWO_TILE_BAD)/$(TOP)_func_slow.lib)
	$(call two_tile_session,flat,func,slow,$(TWO_TILE_BAD)/cut)
	$(TWO_TILE_CHECK_ENV) TWO_TILE_DIR=$(TWO_TILE_BAD)/cut TWO_TILE_RUNS=func:slow \
	  scripts/expect_fail.sh "ring_in_valid: no path from tile_a" $(TWO_TILE_CHECK)

	cp -r $(TWO_TILE_BAD)/cut $(TWO_TILE_BAD)/missing
	rm $(TWO_TILE_BAD)/missing/flat_func_slow.tsv
	$(call two_tile_stops,no result,$(TWO_TILE_BAD)/missing)

	cp -r $(TWO_TILE_BAD)/cut $(TWO_TILE_BAD)/unparsed
	sed -i '7s/\t[^\t]*$$//' $(TWO_TILE_BAD)/unparsed/top_func_slow.tsv
	$(call two_tile_stops,unparsed row,$(TWO_TILE_BAD)/unparsed)
