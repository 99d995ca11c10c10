# ------------------------------------------------------------------------------
# records.mk : timing, power and pin records of the final tile
# ------------------------------------------------------------------------------

# GRADE=130 takes the 130 MHz constraints and that configuration's sign-off
# run; scan shift has one constraint file for both grades, which the scan_en
# session reads as well.
GRADE             ?= 115
GRADE_TAG          = $(if $(filter 130,$(GRADE)),_130,)
RECORD_DIR        ?= build/records$(GRADE_TAG)
RECORD_LAYOUT     ?= $(ECO_RESULTS)
RECORD_PARASITICS ?= build/signoff/$(TOP)$(GRADE_TAG)/parasitics
RECORD_POWER      ?= build/signoff/$(TOP)$(GRADE_TAG)/power
record_sdc         = constraints/$(TOP)$(if $(filter shift scan_en,$(1)),_shift,$(GRADE_TAG)_$(1)).sdc
RECORD_OPENROAD    = openroad -exit -no_init -threads 1
RECORD_MODES      := func solver_off shift scan_en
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
# paths at the fast one, and the clock figures and the hub port registers in
# the functional mode. The scan_en session times scan_en in shift with the
# port free, setup and hold at each corner.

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
	  RECORD_SDC=$(call record_sdc,$(patsubst $(firstword $(subst _, ,$*))_%,%,$*)) RECORD_OUT=$@ \
	  $(RECORD_OPENROAD) scripts/timing_record.tcl > $(@:.txt=.log) 2>&1 || { tail -3 $(@:.txt=.log); exit 1; }

# ------------------------------------------------------------------ bad input
# A session whose SPEF is missing must fail, and so must the trace buffers'
# test clock check when it asks for 100 ns of slack beyond the offset, the
# hub port registers against a limit of 1 ps, and the scan_en session with
# scan_en arriving a whole shift period after the clk mean.

timing-record-bad:
	@mkdir -p $(RECORD_DIR)/bad
	RECORD_CORNER=slow RECORD_MODE=func RECORD_DEF=$(RECORD_LAYOUT)/6_final.def \
	  RECORD_SPEF=$(RECORD_DIR)/bad/missing.spef RECORD_LIBS="$(RECORD_LIBS_slow)" \
	  RECORD_SDC=$(call record_sdc,func) RECORD_OUT=$(RECORD_DIR)/bad/slow_func.txt \
	  scripts/expect_fail.sh "missing.spef" $(RECORD_OPENROAD) scripts/timing_record.tcl
	RECORD_CORNER=slow RECORD_MODE=func RECORD_DEF=$(RECORD_LAYOUT)/6_final.def \
	  RECORD_SPEF=$(RECORD_SPEF_slow) RECORD_LIBS="$(RECORD_LIBS_slow)" RECORD_TEST_CLOCK_MARGIN=100 \
	  RECORD_SDC=$(call record_sdc,func) RECORD_OUT=$(RECORD_DIR)/bad/slow_func_margin.txt \
	  scripts/expect_fail.sh "test clock offset" $(RECORD_OPENROAD) scripts/timing_record.tcl
	RECORD_CORNER=fast RECORD_MODE=func RECORD_DEF=$(RECORD_LAYOUT)/6_final.def \
	  RECORD_SPEF=$(RECORD_SPEF_fast) RECORD_LIBS="$(RECORD_LIBS_fast)" RECORD_HUB_CLOCK_LIMIT=0.001 \
	  RECORD_SDC=$(call record_sdc,func) RECORD_OUT=$(RECORD_DIR)/bad/fast_func_hub.txt \
	  scripts/expect_fail.sh "hub port register" $(RECORD_OPENROAD) scripts/timing_record.tcl
	RECORD_CORNER=slow RECORD_MODE=func RECORD_DEF=$(RECORD_LAYOUT)/6_final.def \
	  RECORD_SPEF=$(RECORD_SPEF_slow) RECORD_LIBS="$(RECORD_LIBS_slow)" RECORD_RESET_SLEW_LIMIT=0.01 \
	  RECORD_SDC=$(call record_sdc,func) RECORD_OUT=$(RECORD_DIR)/bad/slow_func_reset.txt \
	  scripts/expect_fail.sh "core reset data path" $(RECORD_OPENROAD) scripts/timing_record.tcl
	RECORD_CORNER=slow RECORD_MODE=scan_en RECORD_DEF=$(RECORD_LAYOUT)/6_final.def \
	  RECORD_SPEF=$(RECORD_SPEF_slow) RECORD_LIBS="$(RECORD_LIBS_slow)" RECORD_SCAN_EN_SHARE=1.0 \
	  RECORD_SDC=$(call record_sdc,scan_en) RECORD_OUT=$(RECORD_DIR)/bad/slow_scan_en.txt \
	  scripts/expect_fail.sh "scan_en setup" $(RECORD_OPENROAD) scripts/timing_record.tcl

# ------------------------------------------------------------------ power
# The workload split of sign-off's instance power table in mode func, the
# always-on power with the solver off, and the same with the ring carrying
# the words of the other tiles, all at the typical corner. The solver-off
# record fails above the always-on goal of the grade (release 1.2 at 115 MHz,
# release 1.3 at 130 MHz).

RECORD_LIBS_typ = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(SRAM_LIB)/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
                  $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
RECORD_SPEF_typ = $(RECORD_PARASITICS)/typ_1p20V_25C.spef

RECORD_AON_LIMIT_MW    ?= $(if $(filter 130,$(GRADE)),4.5,4.0)
POWER_MODES            := func solver_off ring_forward
POWER_SDC_func          = $(call record_sdc,func)
POWER_SDC_solver_off    = $(call record_sdc,solver_off)
POWER_SDC_ring_forward  = $(call record_sdc,solver_off)

POWER_SESSIONS := $(POWER_MODES:%=$(RECORD_DIR)/power/%.txt)
POWER_ENV       = RECORD_DEF=$(RECORD_LAYOUT)/6_final.def RECORD_SPEF=$(RECORD_SPEF_typ) \
                  RECORD_TABLE=$(RECORD_POWER)/instances.tsv RECORD_LIBS="$(RECORD_LIBS_typ)" \
                  RECORD_AON_LIMIT_MW=$(RECORD_AON_LIMIT_MW)

.PHONY: power-record power-record-bad

power-record: $(RECORD_DIR)/power_record.txt

$(RECORD_DIR)/power_record.txt: $(POWER_SESSIONS)
	cat $^ > $@
	@echo "power record: $@"

$(RECORD_DIR)/power/%.txt: FORCE
	@mkdir -p $(dir $@)
	RECORD_MODE=$* $(POWER_ENV) RECORD_SDC=$(POWER_SDC_$*) RECORD_OUT=$@ \
	  $(RECORD_OPENROAD) scripts/power_record.tcl > $(@:.txt=.log) 2>&1 || { tail -3 $(@:.txt=.log); exit 1; }

# A power table whose first row has lost its last field must fail, and so
# must the solver-off record against a limit of 0.1 mW, far below the goal.

power-record-bad:
	@mkdir -p $(RECORD_DIR)/bad
	sed '2s/\t[^\t]*$$//' $(RECORD_POWER)/instances.tsv > $(RECORD_DIR)/bad/instances.tsv
	RECORD_MODE=func RECORD_DEF=$(RECORD_LAYOUT)/6_final.def RECORD_TABLE=$(RECORD_DIR)/bad/instances.tsv \
	  RECORD_LIBS="$(RECORD_LIBS_typ)" RECORD_SDC=$(call record_sdc,func) RECORD_OUT=$(RECORD_DIR)/bad/func.txt \
	  scripts/expect_fail.sh "unparsed line" $(RECORD_OPENROAD) scripts/power_record.tcl
	RECORD_MODE=solver_off $(POWER_ENV) RECORD_AON_LIMIT_MW=0.1 RECORD_SDC=$(POWER_SDC_solver_off) \
	  RECORD_OUT=$(RECORD_DIR)/bad/solver_off.txt \
	  scripts/expect_fail.sh "over the limit of 0.100 mW" $(RECORD_OPENROAD) scripts/power_record.tcl

# ------------------------------------------------------------------ pins
# The abstract against that of release 1.3: outline, and the name, direction,
# use, layers and rectangles of every pin. The supply pins are compared too,
# because their TopMetal1 rectangles hold the feed points.

PINS_LEF       ?= $(VIEWS)/$(TOP).lef
PINS_REFERENCE ?= views/1.3/$(TOP).lef

.PHONY: pins-record pins-record-bad

pins-record: $(PINS_LEF)
	PINS_LEF=$(PINS_LEF) PINS_REFERENCE=$(PINS_REFERENCE) tclsh scripts/compare_lef.tcl

# One signal pin moved by a site width (0.48 um), and the switched
# supply pin removed.

pins-record-bad:
	@mkdir -p $(RECORD_DIR)/bad
	awk '$$1 == "PIN" {pin = $$2} pin == "hub_in_data[0]" && $$1 == "RECT" {$$2 += 0.48; $$4 += 0.48} \
	  $$1 == "END" && $$2 == pin {pin = ""} {print}' $(PINS_REFERENCE) > $(RECORD_DIR)/bad/moved_pin.lef
	PINS_LEF=$(RECORD_DIR)/bad/moved_pin.lef PINS_REFERENCE=$(PINS_REFERENCE) \
	  scripts/expect_fail.sh "signal pin shapes" tclsh scripts/compare_lef.tcl
	sed '/^  PIN VDD_SW$$/,/^  END VDD_SW$$/d' $(PINS_REFERENCE) > $(RECORD_DIR)/bad/no_switched_supply.lef
	PINS_LEF=$(RECORD_DIR)/bad/no_switched_supply.lef PINS_REFERENCE=$(PINS_REFERENCE) \
	  scripts/expect_fail.sh "supply pins" tclsh scripts/compare_lef.tcl

# ------------------------------------------------------------------ base record
# Every instance's name, master, location and orientation on the final
# layout, fill included. The record of release 1.4 is committed as written
# by base-record; a metal-only change starts only from a layout that equals
# it, and base-record-check stops on any difference.

BASE_LAYOUT ?= $(RECORD_LAYOUT)/6_final.def
BASE_RECORD ?= views/1.4/$(TOP).base
BASE_OUT    ?= $(RECORD_DIR)/base/$(TOP).base

.PHONY: base-record base-record-check base-record-bad

base-record:
	@mkdir -p $(RECORD_DIR)
	BASE_MODE=write BASE_DEF=$(BASE_LAYOUT) BASE_RECORD=$(BASE_OUT) $(RECORD_OPENROAD) scripts/base_record.tcl \
	  > $(RECORD_DIR)/base_record.log 2>&1 || { tail -3 $(RECORD_DIR)/base_record.log; exit 1; }
	@tail -1 $(RECORD_DIR)/base_record.log

base-record-check:
	BASE_DEF=$(BASE_LAYOUT) BASE_RECORD=$(BASE_RECORD) $(RECORD_OPENROAD) scripts/base_record.tcl

# One hub register moved by a site.
base-record-bad:
	@mkdir -p $(RECORD_DIR)/bad
	BAD_KIND=cell_moved CHECK_DEF=$(BASE_LAYOUT) BAD_DEF=$(RECORD_DIR)/bad/cell_moved.def \
	  $(RECORD_OPENROAD) scripts/derive_bad.tcl
	BASE_DEF=$(RECORD_DIR)/bad/cell_moved.def BASE_RECORD=$(BASE_RECORD) \
	  scripts/expect_fail.sh "instances moved" $(RECORD_OPENROAD) scripts/base_record.tcl
