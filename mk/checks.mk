# ------------------------------------------------------------------------------
# checks.mk : landing checks and sign-off runs
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_BUILD       := build/ci
CI_PLACED_DEF  := $(FLOW_BUILD)/3_place.def

.PHONY: ci bench early equiv equiv-fails placed-checks signoff release

# ------------------------------------------------------------------ bench and lock
# Lock, design description and every run of the testbench on the RTL.

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/bench

# ------------------------------------------------------------------ placed design
# Constraints of every mode against the placed database.

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED_DEF) --out $(CI_BUILD)/early

# Placed netlist against the RTL, and once with a swapped gate, which must fail.

equiv: place
	$(EQUIVALENCE_RUN) $(PLACE_DB) $(dir $(NETLIST)) $(CI_BUILD)/equiv

equiv-fails: place
	$(EQUIVALENCE_RUN) $(PLACE_DB) $(dir $(NETLIST)) $(CI_BUILD)/equiv_fails break

# Floorplan, scan and isolation targets of the placed design and the power
# intent, and each check once on a bad input derived from it.

placed-checks: place
	$(MAKE) --no-print-directory check-floorplan-start
	$(MAKE) --no-print-directory check-floorplan check-isolation PLACED_DEF=$(CI_PLACED_DEF)
	$(MAKE) --no-print-directory check-floorplan-bad check-isolation-bad PLACED_DEF=$(CI_PLACED_DEF)
	$(MAKE) --no-print-directory check-upf check-upf-bad

# ------------------------------------------------------------------ landing

ci: bench place early equiv equiv-fails placed-checks bist_compared-bench

# ------------------------------------------------------------------ sign-off
# Everything from the checkout to the ECO'd GDS and the views, then the whole
# sign-off run on that layout, the project's own checks on its netlist and
# views, and the timing and power records of the signing run. Release 1.1's
# functional ECO on that layout then follows with its own sign-off.

FINAL_LAYOUT := $(ECO_RESULTS)

signoff: eco views
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FINAL_LAYOUT) --out build/signoff/$(TOP)
	$(MAKE) --no-print-directory checks checks-bad PLACED_DEF=$(FINAL_LAYOUT)/6_final.def \
	  SIM_NETLIST=$(FINAL_LAYOUT)/6_final.v SCAN_NETLIST=$(FINAL_LAYOUT)/6_final.v
	$(MAKE) --no-print-directory views-checks
	$(MAKE) --no-print-directory timing-record timing-record-bad power-record power-record-bad
	$(MAKE) --no-print-directory bist_compared-signoff

# The release bars on the same build, after make signoff, for both releases.

release:
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FINAL_LAYOUT) --release --out build/signoff/$(TOP)_release
	$(MAKE) --no-print-directory bist_compared-release

include mk/records.mk
