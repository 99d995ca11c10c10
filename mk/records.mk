# ------------------------------------------------------------------------------
# records.mk : timing and power records of the final layout
# ------------------------------------------------------------------------------

RECORD_DIR        ?= build/records
RECORD_LAYOUT     ?= $(ECO_RESULTS)
RECORD_PARASITICS ?= build/signoff/$(TOP)/parasitics
RECORD_POWER      ?= build/signoff/$(TOP)/power
RECORD_OPENROAD    = openroad -exit -no_init -threads 1
RECORD_MODES      := func solver_off shift
RECORD_CORNERS    := slow fast

# ------------------------------------------------------------------ corners
# The sign-off corners, with the Liberty files of the flow settings and the
# SPEF that sign-off extracted for each.

KIT_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

RECORD_LIBS_slow = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_LIB)/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
                   $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
RECORD_LIBS_fast = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(SRAM_LIB)/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
                   $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
RECORD_SPEF_slow = $(RECORD_PARASITICS)/slow_1p08V_125C.spef
RECORD_SPEF_fast = $(RECORD_PARASITICS)/fast_1p32V_m40C.spef

# ------------------------------------------------------------------ sessions
# One session for each corner and mode: setup paths at the slow corner, hold
# paths at the fast one, and the clock figures in the functional mode.

RECORD_SESSIONS := $(foreach corner,$(RECORD_CORNERS),$(RECORD_MODES:%=$(RECORD_DIR)/timing/$(corner)_%.txt))

.PHONY: timing-record timing-record-bad

timing-record: $(RECORD_DIR)/timing_record.txt

$(RECORD_DIR)/timing_record.txt: $(RECORD_SESSIONS)
	cat $^ > $@
	@echo "timing record: $@"

$(RECORD_DIR)/timing/%.txt: FORCE
	@mkdir -p $(dir $@)
	RECORD_CORNER=$(firstword $(subst _, ,$*)) RECORD_MODE=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	  RECORD_DEF=$(RECORD_LAYOUT)/6_final.def RECORD_SPEF=$(RECORD_SPEF_$(firstword $(subst _, ,$*))) \
	  RECORD_LIBS="$(RECORD_LIBS_$(firstword $(subst _, ,$*)))" \
	  RECORD_SDC=constraints/$(TOP)_$(patsubst $(firstword $(subst _, ,$*))_%,%,$*).sdc RECORD_OUT=$@ \
	  $(RECORD_OPENROAD) scripts/timing_record.tcl > $(@:.txt=.log) 2>&1 || { tail -3 $(@:.txt=.log); exit 1; }

# ------------------------------------------------------------------ bad input
# A session whose SPEF is missing must fail.

timing-record-bad:
	@mkdir -p $(RECORD_DIR)/bad
	RECORD_CORNER=slow RECORD_MODE=func RECORD_DEF=$(RECORD_LAYOUT)/6_final.def \
	  RECORD_SPEF=$(RECORD_DIR)/bad/missing.spef RECORD_LIBS="$(RECORD_LIBS_slow)" \
	  RECORD_SDC=constraints/$(TOP)_func.sdc RECORD_OUT=$(RECORD_DIR)/bad/slow_func.txt \
	  scripts/expect_fail.sh "missing.spef" $(RECORD_OPENROAD) scripts/timing_record.tcl

# ------------------------------------------------------------------ power
# The workload split of sign-off's instance power table in mode func, and
# the always-on power with the solver off, both at the typical corner.

RECORD_LIBS_typ = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(SRAM_LIB)/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
                  $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
RECORD_SPEF_typ = $(RECORD_PARASITICS)/typ_1p20V_25C.spef

POWER_SESSIONS := $(RECORD_DIR)/power/func.txt $(RECORD_DIR)/power/solver_off.txt

.PHONY: power-record power-record-bad

power-record: $(RECORD_DIR)/power_record.txt

$(RECORD_DIR)/power_record.txt: $(POWER_SESSIONS)
	cat $^ > $@
	@echo "power record: $@"

$(RECORD_DIR)/power/%.txt: FORCE
	@mkdir -p $(dir $@)
	RECORD_MODE=$* RECORD_DEF=$(RECORD_LAYOUT)/6_final.def RECORD_SPEF=$(RECORD_SPEF_typ) \
	  RECORD_TABLE=$(RECORD_POWER)/instances.tsv RECORD_LIBS="$(RECORD_LIBS_typ)" \
	  RECORD_SDC=constraints/$(TOP)_$*.sdc RECORD_OUT=$@ \
	  $(RECORD_OPENROAD) scripts/power_record.tcl > $(@:.txt=.log) 2>&1 || { tail -3 $(@:.txt=.log); exit 1; }

# A power table whose first row has lost its last field must fail.

power-record-bad:
	@mkdir -p $(RECORD_DIR)/bad
	sed '2s/\t[^\t]*$$//' $(RECORD_POWER)/instances.tsv > $(RECORD_DIR)/bad/instances.tsv
	RECORD_MODE=func RECORD_DEF=$(RECORD_LAYOUT)/6_final.def RECORD_TABLE=$(RECORD_DIR)/bad/instances.tsv \
	  RECORD_LIBS="$(RECORD_LIBS_typ)" RECORD_SDC=constraints/$(TOP)_func.sdc RECORD_OUT=$(RECORD_DIR)/bad/func.txt \
	  scripts/expect_fail.sh "unparsed line" $(RECORD_OPENROAD) scripts/power_record.tcl
