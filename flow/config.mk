# ------------------------------------------------------------------------------
# config.mk : layout settings of the tile
# ------------------------------------------------------------------------------

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ------------------------------------------------------------------ design

export DESIGN_NAME     = mullein_hil
export DESIGN_NICKNAME = mullein_hil
export PLATFORM        = ihp-sg13g2
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/mullein_hil_flow.sdc
export TILE_SDC        = $(SDC_FILE)

# ------------------------------------------------------------------ macros

BANK  = RM_IHPSG13_1P_256x16_c2_bm_bist
TRACE = RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef \
                         $(SRAM_DIR)/lef/$(TRACE).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(TRACE)_typ_1p20V_25C.lib
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(BANK).gds \
                         $(SRAM_DIR)/gds/$(TRACE).gds

# ------------------------------------------------------------------ corners
# The slow corner comes first, so it is the one that repair and the
# reports of each stage take for setup.

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(TRACE)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(TRACE)_fast_1p32V_m55C.lib

# The hand-off views add the typical corner.
export TYP_VIEW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------ run

export NUM_CORES = 8
export OR_SEED   = 17

# Stage reports time paths from inputs that select the clock, which can
# run without end, so each stage's own reports stand in.
export SKIP_REPORT_METRICS = 1

# The pad ring's views are left out, because the tile has no pads.
export LOAD_ADDITIONAL_FILES = 0

# ------------------------------------------------------------------ floorplan

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/bank_straps.tcl

export TARGET_UTILIZATION = 53
export MACRO_PLACE_HALO   = 10 10
export TIE_SEPARATION     = 10
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------ place

export PLACE_DENSITY            = 0.60
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1
export POST_GLOBAL_PLACE_TCL    = $(FLOW_DIR)/global_place_hook.tcl
export PRE_DETAIL_PLACE_TCL     = $(FLOW_DIR)/place_repair.tcl
export DONT_BUFFER_PORTS        = 0

# ------------------------------------------------------------------ route

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ------------------------------------------------------------------ clock tree
# clock_tree.tcl places the trunks and the solver clock gate, and the
# builder grows the rest below them. Leaves drive 8 sinks at most, the
# fanout limit of the library. The tree is built of the three strongest
# buffers, since chains of weak cells on long wires read later once
# routed than on placement estimates. The skew bound is 0.2 ns. At 0.15
# ns the builder padded the always-on taps' trees against the deeper
# solver branches, and with the solver off the always-on clock network
# took 3.17 mW (layout p14l, over the always-on goal); at 0.2 ns it
# builds 190 fewer clock buffers and takes 2.85 mW (layout p15b). Hub port
# registers left early are brought to the mean by hub_clock.tcl. The setup margin makes up for
# sign-off's extraction, which read setup 0.35 ns worse than the flow's
# on the routed tile (run r3). Hold is repaired again on extracted
# parasitics in the ECO stage, so its margin stays at 0.1 ns, since 0.2
# ns took the hold buffers from 638 to 3,629 (run r4).

export CTS_ARGS               = -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.20 \
                                -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.35
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export ECO_SLEW_MARGIN         = 50

# ------------------------------------------------------------------ route
# The stock timing repair at global route is left out, so the clock tree
# stage must close setup. Slew, load and fanout are repaired once more on
# global-route parasitics. Antennas are repaired once after global
# routing, with margin, and once after detailed routing.

export SKIP_INCREMENTAL_REPAIR       = 1
export SKIP_ANTENNA_REPAIR           = 1
export POST_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/route_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 1
export FILL_CELLS                    = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FINAL_REPORT_TCL          = $(FLOW_DIR)/final_supplies.tcl

# ------------------------------------------------------------------ final
# Static drop is judged at sign-off from the supply taps, so the stock
# analysis on a net named VDD is left out.

export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
