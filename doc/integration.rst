==========================================
mullein-hil chip integration
==========================================

1 Block
=======

``mullein_hil`` is one network-solver tile in IHP SG13G2, delivered as a flat hard block with two supply domains. The
simulator chip carries four of them, joined by the coupling ring, with the I/O hub and the host's register bus on the north
side. The tile is built with LANES = 4, so it holds ten SRAM macros (four coefficient banks and six trace buffers). Its
function, ports and registers are given in the specification and the interface document. This note lists what the chip
must provide and respect around the block.

2 Supplies and taps
===================

The tile has three supply nets, given in the following table. The voltages are the supply states of the power intent, and
the slow and fast corners sit at their ends.

============  ====================  ==========================================================  ==================
Net           Voltage               Feeds                                                       Switched
============  ====================  ==========================================================  ==================
``VDD_AON``   1.08 to 1.32 V        north strip: register port, hub registers, ring, trace      no
                                    buffers, memory test, clamps, clock gate
``VDD_SW``    1.08 to 1.32 V, off   solver region: lanes, banks, adder tree, sequencer          on the board
``VSS``       0 V                   both domains, one net joined in metal across the boundary   no
============  ====================  ==========================================================  ==================

Supply enters only at TopMetal2 taps, which the chip draws. Each tap lands on a TopMetal1 feed point of the tile's grid.
The feed points are given in the following table, as fractions of the core width.

============  ===========  ====================================================================
Net           Feed points  Position
============  ===========  ====================================================================
``VDD_AON``   4            along the strip at its mid-height, x = 1/8, 3/8, 5/8, 7/8
``VDD_SW``    4            centres of the solver region's quadrants
``VSS``       6            three along the strip (x = 1/6, 1/2, 5/6), three across the solver
                           region at its mid-height
============  ===========  ====================================================================

The tile's static IR drop limit is 2% at 1.25 times the workload power (1.6% at the workload power), counted from the
feed points. The drop in the chip's grid up to the taps adds to it and must be budgeted by the chip.

3 Board switch and power sequence
=================================

``VDD_SW`` is switched by a switch on the board, outside the chip. The tile cannot sense the rail, so the host drives the
switch and the POWER register together, in the order of the specification, section 8. The register writes are given in
the following table.

====  ===============================================  =================================================
Step  Power-down                                       Power-up
====  ===============================================  =================================================
1     CONTROL.solver_run = 0                           close the switch, wait until the rail is settled
2     poll STATUS.solver_idle until it reads 1         POWER = 0x7, held for at least 4 ``aclk`` cycles
3     POWER = 0x3 (``iso_en`` set)                     POWER = 0x3 (``solver_rst`` cleared)
4     POWER = 0x1 (``solver_clk_en`` cleared)          POWER = 0x2 (``iso_en`` cleared)
5     POWER = 0x5 (``solver_rst`` set)                 bank test if wanted (MBIST_CONTROL = 0x1, then poll
                                                       MBIST_STATUS until done reads 1)
6     open the switch                                  load and read back the configuration
7                                                      CONTROL.solver_run = 1
====  ===============================================  =================================================

POWER = 0x5 is the reset value, so the rail may stay off from power-on until the host brings the solver up. While
``VDD_SW`` is off, POWER must read 0x5 and the clamps hold every solver output at 0. ``VDD_AON`` must be on whenever
``VDD_SW`` is on.

4 Clocks
========

The tile has two clock pins, given in the following table. Both clocks must run during their resets.

========  ========================  ======================================================================
Clock     Functional                Requirement
========  ========================  ======================================================================
``clk``   115 MHz (8.695 ns)        core clock of the hub, ring, trace write, memory test and solver
``aclk``  57.5 MHz (17.39 ns)       ``clk`` divided by 2 in the chip, rising edges coincident with every
                                    other ``clk`` rising edge at the tile pins
========  ========================  ======================================================================

The two clocks are timed together, without clock groups, because registers cross between them in one ``clk`` period with
the edges at the two pins coincident. Any skew between the pins must therefore be part of the chip's clock uncertainty.
The tile's timing models carry the insertion delay of both trees. The uncertainty used inside the tile is 0.26 ns for
setup and 0.05 ns for hold. In scan shift both clocks run in phase at 25 MHz (40 ns).

5 Resets
========

Both reset pins are active low and may be asserted at any time. Inside, each goes through a two-flop synchronizer, so the
domain reset is asserted and released at clock edges two cycles of its own clock after the pin. The resets are given in
the following table.

==============  =====  =====================================  ========================================
Pin             Clock  Logic reset                            Minimum length
==============  =====  =====================================  ========================================
``rst_n``       clk    always-on ``clk`` logic and solver     4 ``aclk`` cycles (8 ``clk`` cycles)
``aresetn``     aclk   register port, trace read side         4 ``aclk`` cycles
==============  =====  =====================================  ========================================

The solver reset (POWER bit 2) is a register and must stay set for at least 4 ``aclk`` cycles. The reset pins carry no
input delay. The path from each pin to its synchronizer, and in test mode to every flop of its domain, is bounded to one
``clk`` period. What a reset of one domain alone does is given in the specification, section 7.3.

6 Port budgets
==============

Each synchronous port has a share of its clock period outside the tile, given as an input or output delay from the mean
arrival of the port's clock at the tile's registers. The chip times its side to the same reference. The budgets are given
in the following table.

======================  ======================================  =====  ======  =======  =======
Interface               Ports                                   Clock  Share   Outside  Inside
======================  ======================================  =====  ======  =======  =======
Hub step input          ``hub_in_*``                            clk    65%     5.65 ns  3.05 ns
Hub probe output        ``hub_out_*``                           clk    65%     5.65 ns  3.05 ns
Coupling ring           ``ring_in_*``, ``ring_out_*``           clk    45%     3.91 ns  4.78 ns
Register port           ``s_axi_*``                             aclk   50%     8.70 ns  8.70 ns
Scan ports (shift)      ``scan_in``, ``scan_out``               both   50%     20 ns    20 ns
======================  ======================================  =====  ======  =======  =======

The minimum delay outside is 0 ns on every port. The tile is timed with an ``sg13g2_buf_4`` driving each input and 20 fF
on each output.

7 Pins
======

The pins are placed by edge, as given in the following table.

=======================  ======  ===================================================================
Interface                Pins    Edge
=======================  ======  ===================================================================
Hub step input           130     north, west half
Register port            114     north, west half
Clocks and resets        4       north, centre
Hub probe output         146     north, east half
Test                     26      north, east half
Ring in                  65      west, within the height of the always-on strip
Ring out                 65      east, within the height of the always-on strip
=======================  ======  ===================================================================

8 Routing layers
================

The tile uses Metal1 to TopMetal1 for signals and its supply grid. TopMetal2 belongs to the chip, which uses it for the
supply taps and may route over the tile on it.

9 Test mode and scan
====================

``test_mode`` = 1 takes every internal reset from its pin, opens the solver clock gate and turns the clamps off, so a shift
is never reset, stopped or clamped. ``scan_en`` = 1 makes every scan flop load from its chain predecessor. ``test_mode`` is 0
in functional use. Both supplies must be on for a scan test.

The twelve chains each stay within one domain and one clock, as given in the following table. No chain holds more than
800 flops, and the tile has 6,631 flops at four lanes (run s1-lanes).

=========  ===========================  =====  =================================================
Chains     Domain                       Clock  Ports
=========  ===========================  =====  =================================================
0 to 8     solver (``VDD_SW``)          clk    ``scan_in[8:0]``, ``scan_out[8:0]`` through clamps
9, 10      always-on (``VDD_AON``)      clk    ``scan_in[10:9]``, ``scan_out[10:9]``
11         always-on (``VDD_AON``)      aclk   ``scan_in[11]``, ``scan_out[11]``
=========  ===========================  =====  =================================================

Shift is timed at 25 MHz with both clocks in phase, so a full load takes at most 800 x 40 ns = 32 us. No capture mode is
constrained.

10 Hand-off views
=================

The views listed in the following table are handed to chip integration. They are built by make from the routed layout, and
their figures (size, pin places, timing, parasitics) come from the latest layout run recorded in the project's run table.

=================  ===========================================================================================
View               Contents
=================  ===========================================================================================
GDS                full layout with the SRAM macros merged in
LEF abstract       outline, pins with their layers, obstructions up to TopMetal1, supply pins at the feed points
Liberty            one timing model for each of the modes ``func`` and ``solver_off`` at the slow corner (1.08 V,
                   125 C) and at the fast corner (1.32 V, -40 C)
Netlist            routed Verilog netlist with the scan chains
SPEF               parasitics extracted from the routed layout
SDC                constraints of the modes ``func``, ``solver_off`` and ``shift``
UPF                power intent of both domains, the supplies and the clamps
=================  ===========================================================================================

11 Ring wiring between tiles
============================

The four tiles form one ring. The east ring output of tile t drives the west ring input of tile (t + 1) mod 4 directly,
with no register of the chip in between, and the host writes t into RING.tile_id of tile t. Each hop is then a
register-to-register path from the output register of one tile to the input register of the next, which the chip times
with the tiles' timing models. A word crosses each tile in three ``clk`` cycles.

Coupling must be symmetric: when tile a has bit b set in ``couple_mask``, tile b must have bit a set, because each waits for
the other's word of the previous step and this keeps them within one step of each other. The host leaves the tile's own bit
clear and chooses ``u4_source`` and ``u5_source`` among the coupled tiles. A tile that is to be powered down is first
removed from the ``couple_mask`` of its partners, because they would otherwise wait for its words.

12 Layout figures
=================

The layout figures of run f4 (commit 2e2c100), which sign-off run so3 judged, are given in the following table beside the
planned values.

===========================  ================================================  ==================================================
Figure                       Planned                                           Measured (f4)
===========================  ================================================  ==================================================
Core                         about 2,177 x 1,452 um at LANES = 4               2,236.3 x 1,493.1 um (flops sized as scan flops)
Die                          core and a margin of about 10 um                  2,256.0 x 1,515.8 um
Utilization                  53% at the start                                  53.1% at the floorplan, 55.8% placed and repaired
North pins                   Metal2, one pitch for all                         420 pins on Metal2, pitch 4.32 um, x = 24.5 to 1,908.5 um
Ring pins                    Metal3, within the always-on strip                130 pins on Metal3, y = 1,379.3 to 1,499.4 um
Feed points                  taps of section 1                                 the ``[power.sources]`` of the sign-off configuration
===========================  ================================================  ==================================================
