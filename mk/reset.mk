# ------------------------------------------------------------------------------
# reset.mk : paths launched by the domain resets' assertion
# ------------------------------------------------------------------------------

# The final layout with the parasitics of its sign-off run at each grade,
# in both functional modes, at the slow and fast corners. The set and
# clear arcs are only in OpenROAD's own timer.
RESET_LAYOUT      ?= $(RESET_TREE_RESULTS)
RESET_SIGNOFF_115 ?= build/signoff/$(TOP)-reset_tree
RESET_SIGNOFF_130 ?= build/signoff/$(TOP)_130-reset_tree
RESET_DIR        ?= build/reset_assertion
RESET_OPENROAD    = openroad -exit -no_init -threads 1
RESET_GRADES     := 115 130
RESET_MODES      := func solver_off
RESET_CORNERS    := slow fast
reset_spef        = $(RESET_SIGNOFF_$(1))/parasitics/$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m40C).spef
reset_sdc         = constraints/$(TOP)$(if $(filter 130,$(1)),_130,)_$(2).sdc

RESET_SESSIONS := $(foreach grade,$(RESET_GRADES),$(foreach corner,$(RESET_CORNERS),\
                    $(RESET_MODES:%=$(RESET_DIR)/$(grade)_$(corner)_%.txt)))

.PHONY: reset-assertion reset-assertion-bad
.PRECIOUS: $(RESET_DIR)/reset_assertion.txt

reset-assertion: $(RESET_DIR)/reset_assertion.txt

# Every session writes its table, and a session that ends with negative
# slack keeps it, so that the summary holds all eight. Any other ending is
# an error. The summary fails if a session failed.
$(RESET_DIR)/reset_assertion.txt: $(RESET_SESSIONS)
	cat $^ > $@
	@echo "reset assertion: $@"
	@if grep -q '^FAIL' $@; then grep -h '^  \|^FAIL' $^; echo "RESET ASSERTION FAIL: see $@"; exit 1; fi

# Session name: GRADE_CORNER_MODE.
reset_word = $(word $(2),$(subst _, ,$(1)))
$(RESET_DIR)/%.txt: FORCE
	@mkdir -p $(dir $@)
	RESET_CORNER=$(call reset_word,$*,2) RESET_MODE=$(patsubst $(call reset_word,$*,1)_$(call reset_word,$*,2)_%,%,$*) \
	  RESET_DEF=$(RESET_LAYOUT)/6_final.def RESET_SPEF=$(call reset_spef,$(call reset_word,$*,1),$(call reset_word,$*,2)) \
	  RESET_LIBS="$(RECORD_LIBS_$(call reset_word,$*,2))" \
	  RESET_SDC=$(call reset_sdc,$(call reset_word,$*,1),$(patsubst $(call reset_word,$*,1)_$(call reset_word,$*,2)_%,%,$*)) \
	  RESET_OUT=$(@:.txt=.table) $(RESET_OPENROAD) scripts/reset_assertion.tcl > $(@:.txt=.log) 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL: ' $(@:.txt=.table); then status=0; fi; \
	  if [ $$status -ne 0 ]; then tail -12 $(@:.txt=.log); exit 1; fi
	mv $(@:.txt=.table) $@

# ------------------------------------------------------------------ bad inputs
# Release 1.4.1's layout, whose reset trees reach the far registers up to
# 4.8 ns after the synchronizer, must fail at 115 MHz, with the router's
# own extraction of that layout. With the set and clear arcs left out the
# timer finds no path to check, which must fail, and so must a session
# whose SPEF is missing.

reset-assertion-bad:
	@mkdir -p $(RESET_DIR)/bad
	RESET_CORNER=slow RESET_MODE=func RESET_DEF=$(SCAN_ENABLE_RESULTS)/6_final.def \
	  RESET_SPEF=$(SCAN_ENABLE_RESULTS)/6_final.spef RESET_LIBS="$(RECORD_LIBS_slow)" \
	  RESET_SDC=$(call reset_sdc,115,func) RESET_OUT=$(RESET_DIR)/bad/release_1.4.1.txt \
	  scripts/expect_fail.sh "negative slacks" $(RESET_OPENROAD) scripts/reset_assertion.tcl
	RESET_CORNER=slow RESET_MODE=func RESET_DEF=$(RESET_LAYOUT)/6_final.def RESET_ARCS=0 \
	  RESET_SPEF=$(call reset_spef,130,slow) RESET_LIBS="$(RECORD_LIBS_slow)" \
	  RESET_SDC=$(call reset_sdc,130,func) RESET_OUT=$(RESET_DIR)/bad/no_arcs.txt \
	  scripts/expect_fail.sh "no max path" $(RESET_OPENROAD) scripts/reset_assertion.tcl
	RESET_CORNER=slow RESET_MODE=func RESET_DEF=$(RESET_LAYOUT)/6_final.def \
	  RESET_SPEF=$(RESET_DIR)/bad/missing.spef RESET_LIBS="$(RECORD_LIBS_slow)" \
	  RESET_SDC=$(call reset_sdc,130,func) RESET_OUT=$(RESET_DIR)/bad/missing.txt \
	  scripts/expect_fail.sh "missing.spef" $(RESET_OPENROAD) scripts/reset_assertion.tcl
