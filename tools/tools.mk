# ------------------------------------------------------------------------------
# tools.mk : how each step calls its tool
# ------------------------------------------------------------------------------

THREADS ?= 8

# ------------------------------------------------------------------ synthesis

SYNTHESIZE = gatesyn $(CURDIR)/tools/synth.tcl

# ------------------------------------------------------------------ layout
# The stock flow runs on the layout tool and starts from the synthesized
# netlist, so its own synthesis step only copies that file.

LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT     = $(LAYOUT_EXE) -threads $(THREADS) -exit
FLOW_ARGS  = --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
             SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
             SDC_FILE=$(CURDIR)/$(FLOW_SDC) CONSTRAINTS_DIR=$(CURDIR)/constraints \
             NUM_CORES=$(THREADS)
FLOW_MAKE  = $(MAKE) $(FLOW_ARGS) OPENROAD_EXE=$(LAYOUT_EXE)

# ------------------------------------------------------------------ pictures

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit

# ------------------------------------------------------------------ simulation and equivalence

SIMULATE    = poppy sim
EQUIVALENCE = eqcheck --config
LINT        = verilator --lint-only -Wall -Wno-fatal

# Placed netlist against the RTL (tools/equivalence.sh DATABASE SYNTH_DIR WORK_DIR [break])
EQUIVALENCE_RUN = tools/equivalence.sh

# A second top that dumps every register of the tile, unpacked arrays
# included (mk/analysis.mk)
SIM_DUMP_ARGS = --top register_dump +vcd_arrays
