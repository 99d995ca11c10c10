# ------------------------------------------------------------------------------
# checks.mk : landing checks and sign-off runs
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_BUILD       := build/ci
CI_PLACED_DEF  := $(FLOW_BUILD)/3_place.def

.PHONY: ci bench early equiv equiv-fails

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

# ------------------------------------------------------------------ landing

ci: bench place early equiv equiv-fails
