# ------------------------------------------------------------------------------
# analysis.mk : register activity against sign-off's instance power
# ------------------------------------------------------------------------------

ANALYSIS_DIR ?= build/analysis
POWER_TABLE  ?= build/signoff/$(TOP)/power/instances.tsv
ANALYSIS_RUNS := workload power

.PHONY: register-activity register-activity-bad

# The testbench's workload and power runs on the RTL, with every register
# of the tile in a value dump.
$(ANALYSIS_DIR)/%.vcd: $(RTL) scripts/register_dump.sv
	@mkdir -p $(dir $@)
	SIM_THREADS=2 SIM_RESULT=BENCH tools/run_sim.sh $(ANALYSIS_DIR)/$*.log mullein_hil_tb 1 $(RTL) \
	  model/mullein_model_pkg.sv tb/mullein_hil_tb.sv scripts/register_dump.sv +incdir+tb \
	  $(SIM_DUMP_ARGS) +test=$* +dump=$@ > /dev/null

register-activity: $(ANALYSIS_RUNS:%=$(ANALYSIS_DIR)/%.vcd)
	scripts/register_activity.py --power $(POWER_TABLE) --workload $(ANALYSIS_DIR)/workload.vcd \
	  --power-run $(ANALYSIS_DIR)/power.vcd --out $(ANALYSIS_DIR)/registers.txt --units $(ANALYSIS_DIR)/units.txt

# A power table whose first register row has lost its last fields must fail.
register-activity-bad: $(ANALYSIS_RUNS:%=$(ANALYSIS_DIR)/%.vcd)
	@mkdir -p $(ANALYSIS_DIR)/bad
	awk -F'\t' 'BEGIN {OFS = "\t"} !cut && $$1 ~ /\$$_/ {NF = 3; cut = 1} {print}' $(POWER_TABLE) \
	  > $(ANALYSIS_DIR)/bad/truncated.tsv
	scripts/expect_fail.sh "expected 6" scripts/register_activity.py --power $(ANALYSIS_DIR)/bad/truncated.tsv \
	  --workload $(ANALYSIS_DIR)/workload.vcd --power-run $(ANALYSIS_DIR)/power.vcd \
	  --out $(ANALYSIS_DIR)/bad/registers.txt
