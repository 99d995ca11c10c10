==========================================
mullein-hil chip integration
==========================================

1 Block
=======

``mullein_hil`` is one network-solver tile in IHP SG13G2, delivered as a flat hard block with two supply domains. The
simulator chip carries four of them, joined by the coupling ring, with the I/O hub and the host's register bus on the north
side. The tile is built with LANES = 4, so it holds ten SRAM macros (four coefficient banks and six trace buffers). Its
function, ports and registers are given in the specification and the interface document.

The figures in this note come from layout f4 (commit 2e2c100), which sign-off run so3 judged, and from the runs t1 (timing
record) and v1 (hand-off views) on the same layout. The outline is given in the following table.

=====================  ===========================  =======================================================
Item                   Size (um)                    Position (die coordinates, um)
=====================  ===========================  =======================================================
Die                    2,256.00 x 1,515.78          (0, 0) to (2,256.00, 1,515.78)
Core                   2,235.84 x 1,493.10          (10.08, 11.34) to (2,245.92, 1,504.44)
Always-on strip        2,235.84 x 638.82            core above y = 865.62
Solver region          2,235.84 x 854.28            core below y = 865.62 (the fence)
=====================  ===========================  =======================================================

2 Supplies and feed points
==========================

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

The tile uses Metal1 to TopMetal1. TopMetal2 belongs to the chip, which draws the supply taps on it and may route over the
tile on it. Supply enters only through those taps, each of which must land on a TopMetal1 strap of the tile's grid at a
feed point. The feed points are given in the following table. They are the sources of sign-off's static drop analysis in
run so3, and each lies on a supply pin of its own net in the LEF abstract (run v1).

============  ============  ============  ===========================================================
Net           x (um)        y (um)        Position
============  ============  ============  ===========================================================
``VDD_AON``   280.18        1,185.03      strip mid-height, 1/8 of the core width
``VDD_AON``   900.50        1,185.03      strip mid-height, 3/8
``VDD_AON``   1,365.74      1,185.03      strip mid-height, 5/8
``VDD_AON``   1,986.06      1,185.03      strip mid-height, 7/8
``VDD_SW``    590.34        224.91        centre of the solver region's south-west quadrant
``VDD_SW``    1,675.90      224.91        centre of the south-east quadrant
``VDD_SW``    590.34        652.05        centre of the north-west quadrant
``VDD_SW``    1,675.90      652.05        centre of the north-east quadrant
``VSS``       415.26        1,185.03      strip mid-height, 1/6
``VSS``       1,190.66      1,185.03      strip mid-height, 1/2
``VSS``       1,810.98      1,185.03      strip mid-height, 5/6
``VSS``       415.26        438.48        solver region mid-height, 1/6
``VSS``       1,113.12      438.48        solver region mid-height, 1/2
``VSS``       1,888.52      438.48        solver region mid-height, 5/6
============  ============  ============  ===========================================================

Each point is the planned tap moved onto the nearest TopMetal1 strap of its own net. The power intent (UPF) declares the
domains ``PD_AON`` and ``PD_SOLVER`` (instance ``u_solver``), the three supply ports, the power states ``func`` (both rails
on) and ``solver_off``, and an isolation strategy that describes the clamps already in the netlist, so no tool must add
isolation cells. The tile holds no power switch.

3 Clocks
========

The tile has two clock pins, given in the following table. Both clocks must run during their resets.

========  ========================  ======================================================================
Clock     Functional                Requirement
========  ========================  ======================================================================
``clk``   115 MHz (8.695 ns), or    core clock of the hub, ring, trace write, memory test and solver
          130 MHz (7.692 ns) from
          release 1.3
``aclk``  57.5 MHz (17.39 ns), or   ``clk`` divided by 2 in the chip, rising edges coincident with every
          65 MHz (15.384 ns)        other ``clk`` rising edge at the tile pins
========  ========================  ======================================================================

The two clocks are timed together, without clock groups, because registers cross between them in one ``clk`` period. The
tile applies 0.26 ns of setup and 0.05 ns of hold uncertainty and 5% OCV inside. In scan shift both clocks run in phase at
25 MHz (40 ns).

``clk`` reaches the always-on registers directly and the solver registers through the clock gate ``u_clk_sw``. The
insertion delay of each branch is given in the following table, taken at each register midway between its early and late
arrival. The slow and fast figures are the least and largest over the registers (run t1), and the typical figure is the
mean of all registers of the clock (run so3).

===========  ==========  =========  ================  ==============  ================
Clock        Branch      Registers  Slow (ns)         Typical (ns)    Fast (ns)
===========  ==========  =========  ================  ==============  ================
``clk``      always-on   1,449      2.528 to 2.701                    1.087 to 1.141
``clk``      solver      5,040      2.440 to 2.514                    1.124 to 1.180
``clk``      all, mean   6,489      2.510             1.632           1.145
``aclk``     all         155        2.629 to 2.656                    1.123 to 1.152
``aclk``     all, mean   155        2.638             1.678           1.143
===========  ==========  =========  ================  ==============  ================

These delays count from the input of the ``sg13g2_buf_4`` that the constraints assume as the driver of each pin. That
driver adds 0.030 ns to ``clk`` and 0.063 ns to ``aclk`` at the slow corner, and 0.015 and 0.027 ns at the fast corner
(run t1). The timing models carry the insertion delay of both trees (run v1).

The chip must keep the rising edges of the two pins aligned within the bounds given in the following table, on top of the
uncertainty that the tile already applies. Each bound is the worst slack of the paths between the two clocks.

==============================  ==========  ============================================================  ======
Pin edges                       Bound (ns)  Limiting paths                                                Run
==============================  ==========  ============================================================  ======
``aclk`` later than ``clk``     0.181       setup from ``aclk`` to ``clk``, slow corner (trace buffer     t1
                                            read data into its ``clk`` register)
``aclk`` earlier than ``clk``   0.179       hold from ``aclk`` to ``clk``, fast corner                    t1
==============================  ==========  ============================================================  ======

4 Resets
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

5 Port budgets
==============

Each synchronous port has a share of its clock period outside the tile. The share is given as an input or output delay that
counts from the mean arrival of the port's clock at the tile's registers (section 3), which the constraints take from the
register nearest that mean as a reference pin. The chip times its side to the same reference. The budgets are given in the
following table.

======================  ======================================  =====  ======  =======  =======
Interface               Ports                                   Clock  Share   Outside  Inside
======================  ======================================  =====  ======  =======  =======
Hub step input          ``hub_in_*``                            clk    65%     5.65 ns  3.05 ns
Hub probe output        ``hub_out_*``                           clk    65%     5.65 ns  3.05 ns
Coupling ring           ``ring_in_*``, ``ring_out_*``           clk    45%     3.91 ns  4.78 ns
Register port           ``s_axi_*``                             aclk   50%     8.70 ns  8.70 ns
Scan ports              ``scan_in``, ``scan_out``               both   50%     4.35 ns  4.35 ns
======================  ======================================  =====  ======  =======  =======

The minimum delay outside is 0 ns on every port. The tile is timed with an ``sg13g2_buf_4`` driving each input and 20 fF
on each output. The scan ports keep their share in every mode. The table gives it at ``clk`` for chains 0 to 10, and it is
8.70 ns for chain 11 on ``aclk`` and 20 ns in shift (40 ns).

The registers that a port path reaches lie close to the mean arrival, as given in the following table (run t1). Sign-off
holds them to 0.500 ns for ``clk`` and 0.522 ns for ``aclk``.

=========  ==============  ===========================  ===========================
Clock      Port registers  Farthest from mean, slow     Farthest from mean, fast
=========  ==============  ===========================  ===========================
``clk``    423             0.186 ns                     0.058 ns
``aclk``   149             0.018 ns                     0.020 ns
=========  ==============  ===========================  ===========================

In mode ``solver_off`` the solver registers have no clock, so the mean of ``clk`` is that of the always-on registers
(2.617 ns at the slow corner, run so3), and the hub inputs then have 0.11 ns less slack inside than in mode ``func``.

6 Pin positions and layers
==========================

Every signal pin lies on the north, west or east edge of the outline, on the layer and at the position that the LEF
abstract of the hand-off views gives (``views/mullein_hil.lef``). The pins are summarized by edge in the following table
(run v1, the abstract check against the final DEF).

=====  =======  ====  ===============================  ==============================
Edge   Layer    Pins  Span (um)                        Pitch (um)
=====  =======  ====  ===============================  ==============================
North  Metal2   420   x = 24.48 to 1,908.48            4.32 or 4.80, 4.50 mean
West   Metal3   65    y = 1,379.28 to 1,499.40         1.68 or 2.10, 1.88 mean
East   Metal3   65    y = 1,379.28 to 1,499.40         1.68 or 2.10, 1.88 mean
=====  =======  ====  ===============================  ==============================

The west pins are the ring inputs and the east pins the ring outputs, both within the north band, so that the ring output
of one tile faces the ring input of the next when the tiles are placed side by side. The abstract gives ``VDD_AON``,
``VDD_SW`` (USE POWER) and ``VSS`` (USE GROUND) as supply pins whose ports are the TopMetal1 straps of each net (14, 40
and 68 rectangles), and every feed point of section 2 lies on a port of its own net. The obstruction covers the whole
outline on Metal1 to TopMetal1, and TopMetal2 is free.

7 Power and static drop
=======================

The power of the tile is given in the following table, at the typical corner. The workload is the testbench run
``workload`` (back-to-back steps with all 18 switches toggling and tracing on), whose activity sign-off read in run so3.
Its split by domain sums sign-off's instance power over the solver fence and the rest. The always-on power with the solver
off was measured by ``make power-record`` (run t1) with both clocks running and every data input and SRAM enable still, so
it is a floor to which ring forwarding and register accesses add.

==============================  ===========  ===========  ===========  =====
Case                            ``VDD_AON``  ``VDD_SW``   Total        Run
==============================  ===========  ===========  ===========  =====
Heaviest workload               12.7 mW      37.7 mW      50.4 mW      so3
Heaviest workload, at 1.20 V    10.6 mA      31.4 mA      42.0 mA      so3
Solver off                      11.7 mW      0            11.7 mW      t1
==============================  ===========  ===========  ===========  =====

Most of the always-on power is clock power, because the always-on flops have no clock gate. Every figure of the table is an
estimate at the typical corner only.

The static drop inside the tile at the workload power is given in the following table, counted from the feed points of
section 2 at 1.20 V (run so3). The tile's limit is 1.6% at the workload power, which is 2% at 1.25 times that power. The
drop of the chip's grid up to the taps adds to these figures, and the chip must budget it.

============  ==========  ========  ==================================================================  =======
Net           Drop        mV        Worst instance and position (um)                                    Limit
============  ==========  ========  ==================================================================  =======
``VDD_AON``   0.20%       2.45      ``u_hub.word[36]`` at (1,490.35, 1,429.33)                          1.6%
``VDD_SW``    0.35%       4.18      a history register of lane 0 at (30.19, 29.75)                      1.6%
``VSS``       0.23%       2.77      ``clkbuf_leaf_186_clk`` at (1,513.32, 1,432.24)                     1.6%
============  ==========  ========  ==================================================================  =======

8 Board switch and power sequence
=================================

``VDD_SW`` is switched by a switch on the board, outside the chip. The tile cannot sense the rail, so the host drives the
switch and the registers together, in the order of the specification, section 8. The registers of the sequence are given in
the following table (offsets of the register port).

========  ==========  ======  ========================================================================
Offset    Register    Access  Fields used (reset value)
========  ==========  ======  ========================================================================
0x0004    CONTROL     RW      [0] ``solver_run`` (0)
0x0008    POWER       RW      [0] ``iso_en`` (1), [1] ``solver_clk_en`` (0), [2] ``solver_rst`` (1)
0x000C    STATUS      RO      [0] ``solver_idle``, [2] ``solver_reset``
========  ==========  ======  ========================================================================

The register writes are given in the following table.

====  ===============================================  =================================================
Step  Power-down                                       Power-up
====  ===============================================  =================================================
1     CONTROL.solver_run = 0                           close the switch, wait until the rail is settled
2     poll STATUS.solver_idle until it reads 1         POWER = 0x7, held for at least 4 ``aclk`` cycles
3     POWER = 0x3 (``iso_en`` set)                     POWER = 0x3 (``solver_rst`` cleared)
4     POWER = 0x1 (``solver_clk_en`` cleared)          POWER = 0x2 (``iso_en`` cleared)
5     POWER = 0x5 (``solver_rst`` set)                 bank test if wanted (section 11)
6     open the switch                                  load and read back the configuration
7                                                      CONTROL.solver_run = 1
====  ===============================================  =================================================

POWER = 0x5 is the reset value, so the rail may stay off from power-on until the host brings the solver up. While
``VDD_SW`` is off, POWER must read 0x5 and the clamps hold every solver output at 0. ``VDD_AON`` must be on whenever
``VDD_SW`` is on.

9 Ring wiring between tiles
===========================

The four tiles form one ring. The east ring output of tile t drives the west ring input of tile (t + 1) mod 4 directly,
with no register of the chip in between, and the host writes t into RING.tile_id of tile t. Each hop is then a
register-to-register path from the output register of one tile to the input register of the next, which the chip times
with the tiles' timing models. A word crosses each tile in three ``clk`` cycles.

Coupling must be symmetric: when tile a has bit b set in ``couple_mask``, tile b must have bit a set, because each waits for
the other's word of the previous step and this keeps them within one step of each other. The host leaves the tile's own bit
clear and chooses ``u4_source`` and ``u5_source`` among the coupled tiles. A tile that is to be powered down, or whose
register port is to be reset, is first removed from the ``couple_mask`` of its partners, because they would otherwise wait
for its words. It is put back only after it has set ``ring_enable`` again (specification, section 6.4).

The ring carries only the tiles' coupling words, so ``ring_overflow`` marks a fault. A dropped word is not sent again, and
the host then clears and sets ``solver_run`` of a partner that waits for it (specification, section 6.2).

10 Test mode and scan
=====================

``test_mode`` = 1 takes every internal reset from its pin, opens the solver clock gate and turns the clamps off, so a shift
is never reset, stopped or clamped. ``scan_en`` = 1 makes every scan flop load from its chain predecessor. Both are 0 in
functional use, and both supplies must be on for a scan test. Outside test mode each ``scan_out`` bit follows the last flop
of its chain and may be unknown, so the chip must ignore it. The test pins are ``test_mode``, ``scan_en``,
``scan_in[11:0]`` and ``scan_out[11:0]``, all on the north edge.

The twelve chains each stay within one domain and one clock, as given in the following table with their lengths in layout
f4 (the project's scan check). The tile has 6,644 flops.

=========  ===========================  =====  ===========  =================================================
Chains     Domain                       Clock  Flops        Ports
=========  ===========================  =====  ===========  =================================================
0 to 8     solver (``VDD_SW``)          clk    560 each     ``scan_in[8:0]``, ``scan_out[8:0]`` through clamps
9          always-on (``VDD_AON``)      clk    725          ``scan_in[9]``, ``scan_out[9]``
10         always-on (``VDD_AON``)      clk    724          ``scan_in[10]``, ``scan_out[10]``
11         always-on (``VDD_AON``)      aclk   155          ``scan_in[11]``, ``scan_out[11]``
=========  ===========================  =====  ===========  =================================================

Shift is timed at 25 MHz with both clocks in phase, so a full load takes 725 x 40 ns = 29 us. No capture mode is
constrained.

11 Memory test
==============

The memory test controller runs March C- on every port of the ten macros through their test pins, with both test clocks on
``clk``. It is started and read through the registers given in the following table.

========  ===============  ======  ========================================================================
Offset    Register         Access  Fields
========  ===============  ======  ========================================================================
0x0020    MBIST_CONTROL    WO      [0] test the banks, [1] test the trace buffers (both: banks first)
0x0024    MBIST_STATUS     RO      [0] busy, [1] done, [2] refused, [11:8] ``bank_pass``, [21:16] ``trace_pass``
========  ===============  ======  ========================================================================

A bank test needs the solver powered, unclamped and out of reset, with ``solver_run`` = 0 and ``solver_idle`` = 1, and
otherwise sets ``refused``. A trace buffer test can run with the solver off. Every test leaves the tested words at 0, so a
bank test comes before the configuration is loaded. The conditions in full are given in the specification, section 9.

12 Hand-off views
=================

The views listed in the following table are handed to chip integration. They are built by make from the ECO database of
layout f4 (run v1).

=================  ===========================================================  =======================================
View               Contents                                                     Model behind it
=================  ===========================================================  =======================================
GDS                full layout with the SRAM macros merged in                   the kit's SRAM layout
LEF abstract       outline, pins with their layers, one obstruction over the    abstract
                   outline up to TopMetal1, supply pins on TopMetal1 straps
Liberty            one timing model for each of the modes ``func`` and          timing abstracted from flat timing, on
                   ``solver_off`` at the slow, typical and fast corners         the typical RC model scaled per corner
Netlist            routed Verilog netlist with the scan chains, and a copy      layout
                   with supply ports
SPEF               parasitics of the routed layout at each corner               the typical RC model scaled by 1.12
                                                                                (slow) and 0.88 (fast)
SDC                constraints of the modes ``func``, ``solver_off`` and        constraints
                   ``shift``
UPF                power intent of both domains, the supplies and the clamps    power intent
=================  ===========================================================  =======================================

The LEF is an abstract. The kit's extraction rules hold only a nominal (typical) RC model, so the SPEF files and the timing
models rest on that model, scaled for the slow and fast corners as sign-off scales it. The SRAMs are timed by the kit's own
Liberty views at each corner. The power and static drop figures of section 7 rest on the typical corner only and are
estimates.

13 Antenna figures
==================

Each signal pin carries its antenna figures in the LEF abstract: the gate area behind an input (ANTENNAGATEAREA) and the
diffusion area of an output's driver or of a diode inside (ANTENNADIFFAREA). The chip's antenna check counts its own wire
on each pin against these figures. They are summarized in the following table (run v1).

=================================================  ===========================================
Figure                                             Value
=================================================  ===========================================
Inputs with a gate area                            274 of 286
Largest input gate area                            1.9344 um2 (``aclk``)
Inputs with no gate behind them                    12, the unread step tag bits ``hub_in_data[127:126]``
                                                   and ten write data bits of ``s_axi_wdata``
Inputs with a diode inside (diffusion area)        24
Outputs with a diffusion area                      264 of 264
Smallest output diffusion area                     0.6324 um2 (``hub_out_data[10]``)
=================================================  ===========================================

Sign-off run so3 found no net inside the tile that breaks an antenna rule. Only the gate areas of ``aclk`` and ``scan_en``
were compared with the cell library by hand, and the other figures were checked for presence.

14 Metal fill, DRC and LVS
==========================

The tile carries no metal fill. Its rows hold filler cells, but the final layout has no fill shapes, so the density rules
are the chip's and are met by the chip's fill on the merged layout. Sign-off run so3 found no DRC violation with the
density rules left out, and LVS matched (11 of 11 items). Both treat the SRAMs as the kit's black boxes, so the inside of
the macros is left to the kit.

15 Timing models and their comparison
=====================================

The six timing models (``views/mullein_hil_MODE_CORNER.lib``, modes ``func`` and ``solver_off``, corners slow, typical and
fast) were each written with one corner loaded, from the mode's constraints without driving cells, on the corner's own
SPEF. A chip session must read them as follows.

- The setup and hold arcs already hold the tile's 5% OCV derate and no clock uncertainty. The chip must not derate these
  checks again and must add its own uncertainty.
- Clock-to-output and clock-tree arcs are nominal, so the chip's derate applies to them.
- Each output pin carries the capacitance of its wire inside the tile (up to 0.214 pF at ``ring_out_valid``), and the
  tables count it in the load. A timer that leaves it out reads ``ring_out_valid`` about 0.5 ns early at the slow corner.
- In ``solver_off`` the clamps drive ``scan_out[8:0]``, which the models give as constant 0 with no arc, and
  ``scan_in[8:0]`` have no setup or hold arc.

``make views-compare`` compares each model with flat timing of the final layout in the same mode and corner: setup and hold
at eight inputs of the hub, ring and register port, clock-to-output at seven outputs, and the earliest and latest insertion
delay of both clocks. The largest difference of each mode and corner is given in the following table (model less flat, in
ps, over 204 rows, run v1).

======================  =========  ========  =========  ==========  =========  ==========
Quantity                func slow  func typ  func fast  off slow    off typ    off fast
======================  =========  ========  =========  ==========  =========  ==========
setup                   -0.1       0.0       0.0        +0.1        0.0        0.0
hold                    -0.1       0.0       0.0        -0.1        0.0        0.0
clock-to-output max     +3.5       +1.2      +0.8       +2.0        +1.2       +0.8
clock-to-output min     -1.8       -1.6      -1.0       -1.8        -1.6       -0.5
insertion               0.0        0.0       0.0        0.0         0.0        0.0
======================  =========  ========  =========  ==========  =========  ==========

The largest difference is 3.5 ps, at the late clock-to-output of ``scan_out[0]`` in ``func`` at the slow corner. The
comparison covers 15 of the 550 signal ports at zero input slew, and it reads the models with the timer that wrote them.
Section 15.1 gives a chip timer's reading of the ring ports.

15.1 Two tiles on the ring
--------------------------

``make two-tile`` reads the models as a chip does. Its top (``tests/cases/two_tile``) holds two tiles, ``tile_a`` and
``tile_b``, with every ring output of ``tile_a`` wired to the same ring input of ``tile_b`` and no wire load between them.
Both tiles take ``clk`` and ``aclk`` from one top pin each, ``test_mode`` and ``scan_en`` are tied to 0, and the hub,
register port, scan ports, the ring input of ``tile_a`` and the ring output of ``tile_b`` are left open, because each faces
a block outside this top. The chip's constraints are 0.26 ns of setup and 0.05 ns of hold uncertainty and 5% derate on
delays only, because the models' checks already hold the tile's OCV. OpenROAD times the 65 ring paths at each corner in
a session of its own, with each mode's slow and fast models, at 130 MHz and at 115 MHz.

Each path is split at the boundary. The part of ``tile_a`` is the model's clock-to-output arc, with the chip's derate, at
the capacitance of the ``tile_b`` pin that it drives. The part of ``tile_b`` is the model's setup or hold time at the slew
that ``tile_a``'s model gives. Each part is compared with flat timing of the tile (hand-off netlist, SPEF and the mode's
constraints at the same corner, with ``tile_b``'s slew on the input and the pin capacitance on the output), within the
views compare's 10 ps. Budgets count from the mean ``clk`` arrival of the flat tile. For setup, the part of ``tile_a``
less the mean and the part of ``tile_b`` plus the mean must each fit the time left inside (3.79 ns at 130 MHz, 4.78 ns at
115 MHz). For hold, both must leave the outside minimum delay of 0 ns. The chip's slew and capacitance limits of the
models are checked on the ring nets.

The results of release 1.4.2's views (make two-tile in run so18) are given in the following table, for the path of
least slack at 130 MHz (setup slack at 115 MHz in parentheses). Parts are in ns from the ``clk`` pin, and the budget column
is the least margin over the 65 ports.

==========  ======  =====  =============  ====================  =============  ===============  ======
Mode        Corner  Check  Slack (ns)     Port                  ``tile_a``     ``tile_b``       Budget
                                                                model / flat   model / flat     (ns)
==========  ======  =====  =============  ====================  =============  ===============  ======
func        slow    setup  3.042 (4.045)  ``ring_in_data[45]``  5.537 / 5.518  -1.147 / -1.147  0.787
func        slow    hold   1.501          ``ring_in_data[48]``  3.496 / 3.491  1.945 / 1.945    0.560
func        fast    setup  5.770 (6.773)  ``ring_in_data[45]``  2.129 / 2.120  -0.467 / -0.466  2.771
func        fast    hold   0.556          ``ring_in_data[48]``  1.440 / 1.440  0.834 / 0.834    0.266
solver_off  slow    setup  3.042 (4.045)  ``ring_in_data[45]``  5.537 / 5.518  -1.147 / -1.147  0.779
solver_off  slow    hold   1.501          ``ring_in_data[48]``  3.496 / 3.491  1.945 / 1.945    0.552
solver_off  fast    setup  5.770 (6.773)  ``ring_in_data[45]``  2.129 / 2.120  -0.467 / -0.466  2.724
solver_off  fast    hold   0.556          ``ring_in_data[48]``  1.440 / 1.440  0.834 / 0.834    0.219
==========  ======  =====  =============  ====================  =============  ===============  ======

Every path has a positive slack and every part fits its budget, but ``make two-tile`` fails on these views for two
reasons, with 294 misses in 1,040 figures: 236 model parts more than 10 ps from flat timing and 58 limit misses. The
worst of each are given in the following table, for the func mode (solver_off reads the same).

===========================  ==========================================  =========================================
Miss                         Slow corner                                 Fast corner
===========================  ==========================================  =========================================
``tile_a`` part, model       later than flat by up to 182.6 ps (setup,   up to 64.0 ps (setup,
against flat                 ``ring_in_data[29]``)                       ``ring_in_data[29]``)
Capacitance at a ``tile_a``  17 outputs over the 0.300 pF limit, up to   1 output, 0.304 pF (``ring_out_data[45]``)
ring output                  0.391 pF (``ring_out_data[43]``)
Slew at a ``tile_b`` ring    9 inputs over their limit, up to 2.431 ns   none
input                        against 2.112 ns (``ring_in_data[43]``)
===========================  ==========================================  =========================================

The first release 1.4.2's views gave the same picture in run so17 (304 misses, up to 182.8 ps).
Release 1.4.1's views gave the same picture in run so16 (274 misses, up to 203.4 ps).

The cause of both misses is the ring inputs' pin capacitance. Bits 0 to 47 of ``ring_in_data`` reach their input
buffers only after up to 1.49 mm of wire (``ring_in_data[45]``: pin at the west edge, buffer at x = 1490.9 um), so
the models give these pins 0.13 to 0.38 pF, against 0.02 to 0.04 pF for bits 48 to 63. The tile's own constraints put
20 fF on each output, so a ring output meets a load that the tile was never closed against, beyond the 0.3 pF of the
models' tables. The release 1.4 placer took the input buffers towards their loads, and releases 1.4.1 and 1.4.2 keep
them there, so the fix (input buffers held at the west pins) needs a new layout. Until then a chip that joins two
tiles must buffer ``ring_in_data[0]`` to ``[47]`` next to the receiving tile's pins, inside the chip's share of the ring
budget. That case has not been timed.

At the views compare's load of 20 fF the models and flat timing agree within 3.5 ps. At the neighbour's load the models
read later than OpenROAD's flat timing, which is pessimistic for setup and optimistic for hold. A single probe outside
the make target timed ``ring_out_data[0]`` with 0.158 pF on the pin in the timer that wrote the models and read 4.2535 ns
against the model's 4.2544 ns, where OpenROAD reads 4.1510 ns, so the difference lies between the two timers' delay
calculation on these heavily loaded outputs. Which of the two is nearer to the layout was not established. The hold
slack of 0.514 ns at the fast corner covers the largest optimism of 52.3 ps there. Both functional modes give the same
ring figures, because the ring registers are always-on logic.

The hand-off netlist holds the 40 antenna diodes (``ANTENNA_*``) that the SPEF files name, so a chip that reads both
keeps their pin capacitance. Netlists written before commit c3dbde9 left them out.

``make two-tile-bad`` takes a copy of the slow functional model without the two clock-to-output groups of
``ring_out_valid``. The check then fails with "func slow 130 MHz setup ring_in_valid: no path from tile_a into the ring
input", and it stops with "no result" when a result file is removed and with "unparsed row" when a row is cut short.

16 Release 1.1
==============

Release 1.1 changes only the memory test result rule (specification, section 17.3): a macro's pass bit in
``MBIST_STATUS`` reads 1 only when its test is done, at least one compare was made and none failed, so a macro that its
test commands never reached reads as not passed. The register map, pins and supplies are unchanged. What else differs for
a chip, with the run that measured it:

- Views: ``views/1.1/`` holds release 1.1's LEF and six timing models, built by ``make bist_compared-views`` from the
  ECO'd layout. The LEF differs from 1.0's only in the antenna figures of ``hub_in_data[58]``, ``[67]`` and ``[73]``
  (section 13), whose nets the router moved. The models have the same pins and arcs. The clock insertion is within 1% of
  1.0's; the arcs that differ by more than 1% and 0.5 ps are the setup and hold of ``ring_in_data[22]`` in ``func``
  (setup 24 ps lower and hold 22 ps higher at the slow corner, 7.6 and 6.8 ps at the fast one) and the setup of the
  register port's address inputs in ``solver_off`` (up to 31 ps higher at the slow corner, under 1.5%). Both come from
  wires that the router moved beside the ECO's new wires (run bc2).
- Scan: each new ``compared`` register joins its wrapper's chain, so chains 2, 3 and 4 hold 561, 561 and 562 flops and
  chain 9 holds 731 (run bc2, the project's scan check). A full load at 25 MHz takes 731 x 40 ns = 29.2 us. The tile has
  6,654 flops.
- Timing: worst setup +0.181 ns and hold +0.042 ns as in release 1.0, clock skew 0.269 ns and port register skew 0.186 ns
  at the slow corner (run bc2).

17 Release 1.2
==============

Release 1.2 gates the clocks of registers that are idle in most cycles (specification, section 18). Function, ports,
register map, outline, pins and supply taps are those of release 1.1: the abstract equals release 1.1's in size, pins and
supply pins (the project's pins record). Releases 1.0 and 1.1 are no longer built from this repository's head: checking
out commit c625320 and running ``make signoff`` rebuilds both. The figures of sections 1 to 15 are release 1.0's where
this section gives newer ones. What changes for a chip is given below, from layout g19 and its sign-off (run so10).

- Power. The workload draws 18.1 mW (4.3 mW on ``VDD_AON``, 13.8 mW on ``VDD_SW``) against 50.6 mW. With the solver off,
  both clocks running and every data input still at its idle level, the always-on domain draws 3.50 mW, and 3.53 mW with
  the ring forwarding three words a step (estimates at the typical corner from propagated activity). By the same method
  release 1.1 reads 11.89 mW. The power record holds the split by supply, by clock gate and by unit.
- Clock insertion. The tree now runs through 223 gates and is 1.3 to 1.5 ns deeper at the slow corner: the models give
  ``clk`` 3.65 to 4.10 ns and ``aclk`` 3.69 to 3.80 ns at the slow corner (release 1.1: 2.38 to 2.65 and 2.53 to 2.60 ns),
  1.47 to 1.69 ns and 1.52 to 1.61 ns at the fast corner. The solver's registers are clocked at the always-on registers'
  mean at the slow corner and about 0.1 ns after it at the fast one (section 18.4 of the specification). A chip that
  balances its tree to the tile must take the new figures from ``views/``. ``make views-diff`` lists every arc against
  ``views/1.1``: the clock-to-output, setup and hold arcs move with the insertion and the input paths' hold cells, by up
  to 2.6 ns at the slow corner (the hold arc of ``ring_in_data[63]``).
- Test. ``test_mode`` = 1 opens every register gate as well as ``u_clk_sw``, so shift and capture see free clocks. The
  gates' enables and latches are therefore not tested by scan. The chains are those of the folded release 1.1 design
  (8 x 561, 556, 728, 727 and 155 flops).
- Timing. Worst setup at the slow corner is +0.252 ns in ``func``, +0.245 ns in ``solver_off`` and +13.91 ns in
  ``shift``; worst hold +0.072 ns, port register skew 0.149 ns and clock skew 0.448 ns (sign-off of layout g19, run so10).
- Ring. ``ring_out_data`` holds the last word sent while ``ring_out_valid`` = 0 (interface, section 5).

18 Release 1.3
==============

Release 1.3 adds the 130 MHz speed grade (``clk`` 7.692 ns, ``aclk`` 15.384 ns, still ``clk`` divided by 2) to the
requirements' 115 MHz, with one layout signed off at both (specification, section 19). Function, register map, ports,
outline, pins and supply taps are those of release 1.2, and the abstract equals release 1.2's in outline, pins and supply
pins (the project's pins record against ``views/1.2``). Release 1.2 is rebuilt from commit 0ed2fe3. What changes for a
chip is given below, from the final layout of release 1.3 (run tp1) and its sign-off.

- Port budgets. At 130 MHz the chip's outside delays keep their values in nanoseconds: hub 5.65 ns (73.5% of the
  period), ring 3.9 ns (50.7%) and register port 8.7 ns (56.5% of ``aclk``), counted from the mean clock arrival at the
  registers as before. At 115 MHz the shares of section 5 stand. Constraints for both grades are handed off
  (``mullein_hil_func.sdc``, ``mullein_hil_solver_off.sdc`` and ``mullein_hil_shift.sdc`` at 115 MHz,
  ``mullein_hil_130_func.sdc`` and ``mullein_hil_130_solver_off.sdc`` at 130 MHz; scan shift is the same at both).
- Hub pins. Every hub input is captured by a flop under its pin, and every hub output and ``hub_in_ready`` comes from a
  flop under its pin. The hub protocol at the pins is unchanged, with two exceptions that a hub must allow:
  ``hub_in_ready`` can alternate from cycle to cycle while the tile holds one step word, and ``hub_out_valid`` is low
  for at least one cycle between two probe words (interface, section 1). Step input to probe word stays 6 K + 15 cycles.
- Register port. A read of the trace window answers after 4 ``aclk`` cycles (3 before). Other reads and writes keep
  their latencies.
- Clock insertion. The tree is designed from the sink map (specification, section 19.12): a trunk of
  ``sg13g2_buf_16`` on Metal5 and TopMetal1, and ``aclk`` reached at the same depth without a delay chain. Sign-off reads
  a largest mean arrival of 2.45 ns at the slow corner (release 1.2: about 4.0 ns), with the ``aclk`` mean within 0.05
  ns of the ``clk`` mean at every corner. The timing models of ``views/``
  are written at 130 MHz, and ``make views-diff`` lists every arc against ``views/1.2``.
- Memory test. The trace buffers' test reads are compared two ``clk`` cycles after each read, and the last March
  element alternates the port from read to read; the test takes the same number of cycles as in release 1.2 (three more
  in all). Nothing changes at the register port.
- Power. The workload draws 19.6 mW at 130 MHz and 17.3 mW at 115 MHz (typical corner, sign-off's estimate). With the
  solver off the always-on domain draws 4.30 mW at 130 MHz and 3.80 mW at 115 MHz (the project's power record).

19 Releases 1.4 and 1.4.1
=========================

Release 1.4 is release 1.3 with spare cells, test distributions that keep free loads and a record of its base, so that
the tile can later be changed in metal alone (specification, section 20). Release 1.4.1 is the first such change.
Function, register map, ports, outline, pins, supply taps and clocks are those of release 1.3 in both releases, and so
are the constraints of the modes ``func``, ``solver_off`` and ``shift``. Release 1.3 is rebuilt from commit 65261b2. The
hand-off views in ``views/`` are release 1.4.2's (section 19.4), release 1.4.1's stay in ``views/1.4.1`` and release
1.4's in ``views/1.4``. The figures below come from release 1.4's layout p15b and release 1.4.1's change on it, read in
run so15.

19.1 Spare cells
----------------

The tile holds 90 groups of spare cells. Sixty stand in the solver fence on ``VDD_SW``. Thirty stand in the always-on
strip on ``VDD_AON``, twelve in the north band, twelve in the south band above the clamp rows and three in each of the
two channels between the trace columns. Each area carries a regular grid of tiles at most 200 um a side with a group at
the centre of each tile, so every standard cell lies within 200 um (Manhattan) of a group of its own domain. The largest
distance on layout p15b is 193.2 um, in the fence. Each group holds the ten cells given in the following table.

======================  ========================  ========================================
Suffix                  Cell                      Inputs tied low by
======================  ========================  ========================================
``dfrbp``               ``sg13g2_dfrbp_1``        ``tie_a`` (D, CLK and RESET_B)
``nand2``               ``sg13g2_nand2_1``        ``tie_a``
``nor2``                ``sg13g2_nor2_1``         ``tie_a``
``mux2``                ``sg13g2_mux2_1``         ``tie_b``
``inv``                 ``sg13g2_inv_2``          ``tie_b``
``buf``                 ``sg13g2_buf_2``          ``tie_b``
``bufx8``               ``sg13g2_buf_8``          ``tie_b``
``dly``                 ``sg13g2_dlygate4sd3_1``  ``tie_b``
``tie_a``, ``tie_b``    ``sg13g2_tielo``          none, seven loads each
======================  ========================  ========================================

A spare is named ``spare_<domain>_<NN>_<suffix>``, where the domain is ``solver`` or ``aon`` and NN is the group's
two-digit index within its domain. The tie nets are ``spare_<domain>_<NN>_tie_a_low`` and
``spare_<domain>_<NN>_tie_b_low``. Every output is open. The flop's clock is tied low, so it belongs to no clock tree,
and no spare is in a scan chain. A register that a later change builds from a spare flop stays outside the chains. A
solver spare may join only solver logic and an always-on spare only always-on logic, so no change can add a crossing
that bypasses the clamps. The NOR gate drives only cells of its own group, because its rising output would exceed the
0.6 ns slew bound at the end of a 200 um wire. A wire out of a group is driven by the NAND gate or a stronger cell. The
90 groups add 900 cells, 14,043.5 um2 (0.42% of the core) and 224 nW of leakage at the typical corner (spares record,
layout p15b).

19.2 Masks of a metal-only change
---------------------------------

A change on release 1.4 cuts and adds shapes on Metal1, Via1, Metal2, Via2 and Metal3 only. Every other layer, and every
cell with its place and orientation, is that of release 1.4, so the chip's wafers carry release 1.4's base layers for
every later change. A change must start from the base record ``views/1.4/mullein_hil.base``, committed with release 1.4
and generated by ``scripts/base_record.tcl``. It holds the name, master, location and orientation of every instance,
filler and other physical cells included. ``make scan-enable`` compares the rebuilt release 1.4 with the record and
stops before any change when they differ. The record holds instances only, and each change's sign-off holds the other
masks against release 1.4's final layout (specification, section 20.2.4).

19.3 Test in release 1.4.1
--------------------------

In release 1.4 the test enable of every register gate is ``test_mode``, so every gate is open in capture as well as in
shift (section 17). In release 1.4.1 the 226 register gates (183 solver and 43 always-on) take ``scan_en``, and
``u_clk_sw`` keeps ``test_mode``. In shift (``scan_en`` = 1) every gate is open as before. In the capture cycle
(``scan_en`` = 0) each gate follows its own enable, so a capture pattern observes the gate enables and latches, and a
pattern must set a gate's enable to capture the registers behind it. The tester keeps its protocol, with ``test_mode``
at 1 for the whole test and ``scan_en`` at 1 to shift and 0 for the capture edge. The functional and solver-off modes
hold both pins at 0, so function, functional timing and power do not change.

Random loads raise most gate enables. The enables of three gates rise only on a 16-bit address match or a configuration
request with its handshake idle: ``u_regs.u_gate_register``, ``u_regs.u_gate_config`` and the sequencer's
``u_gate_config_command``. The project's capture run derives one pattern for each from a proof in the capture cycle
(specification, section 20.3). A chip's pattern set needs such patterns too, or those three stuck-at-0 faults stay
undetected.

Sign-off's shift mode holds ``scan_en`` at 1, so the project's timing record times ``scan_en`` at 25 MHz, with the input
delay of a scan port (section 5), for setup and hold at the slow and fast corners. On release 1.4.1 the flops' scan enable
pins meet setup by +17.053 ns and hold by +1.127 ns at the slow corner and hold by +0.477 ns at the fast corner, and the
226 gates' test enables meet setup by +14.489 ns at the slow corner and hold by +0.932 ns at the fast corner (run
so15).

The metal-only change moves two buffer inputs. In each domain the root of the gates' test-enable subtree leaves its own
tap buffer for a ``scan_en`` leaf net of the same domain, and the tap keeps its input with an open output, like a spare.
No cell is added, removed, moved or resized. A chip sees no change of port, pin or timing model in the functional modes,
where ``scan_en`` is held at 0.

19.4 Release 1.4.2 and the reset of one domain
----------------------------------------------

Release 1.4.2 is an RTL patch and an ECO on release 1.4.1's routed tile that times the assertion of each domain reset
into the other domains (specification, section 20.4). Ports, outline, pins, supply taps and the constraints of every
mode are release 1.4.1's, so the tile drops into the same floorplan. The abstract and timing models are rebuilt from the
changed layout. Every register keeps release 1.4.1's clock tree, so the tile's clock skew stays 0.348 ns and the hub,
ring and register port registers keep their skew (0.240 ns).

At a core reset ``hub_out_data`` keeps its word for one ``clk`` cycle after ``hub_out_valid`` falls and then reads 0,
one cycle later than in release 1.4.1 (specification, section 7.2). A hub partner that reads the word only while
``hub_out_valid`` = 1 sees no difference.

At 115 MHz every path launched by a reset's assertion meets setup and hold, so ``rst_n`` or ``aresetn`` may be asserted
alone at any time (specification, section 7.3). At 130 MHz the assertion of ``aresetn`` alone can reach the solver's
sequencer through ``tile_id`` and the hub's head register through ``iso_en`` too late for the next ``clk`` edge, and
that of ``rst_n`` alone can reach ``hub_out_valid``, ``hub_in_ready``, the solver's sequencer and the register port's
read data too late. At that grade a chip that resets one domain alone should first stop the tile's traffic
(``solver_run`` and ``ring_enable`` clear, ``solver_idle`` set, no hub output word held). That this avoids every failing
path is reasoned from the paths' ends and was neither timed nor simulated.

