===================================================
Run v1: hand-off views of layout f4
===================================================

``make views`` of commit b893d5c wrote the hand-off views from the ECO
database of layout f4, the layout that sign-off run so3 judged (DEF sha256
``4db5e237...``). The layout itself was not built again. The seven stage
checksums of the flow equalled the stored ones before each run, and no
layout stage ran. The LEF abstract and the six timing models are committed
under ``views/``, and a second build from an empty ``build/views`` gave the
same bytes.

Parasitics
==========

Until this run the three corner SPEF files were copies of one nominal
extraction, while sign-off scales the capacitance of the kit's single RC
model by 1.12 at the slow corner and 0.88 at the fast one. The views now
extract once with the kit's rules and with the cut resistances that sign-off
sets, and write each corner after ``adjust_rc -cc_factor F -gndc_factor F``
with resistance kept. The router has no RC adjustment and no unit option in
its SPEF writer, so OpenROAD extracts and writes these files from the DEF.
It is the extractor that sign-off runs, and the nominal file equals
sign-off's own typical file line for line below the header.

The total capacitance of each file is given in the following table beside
sign-off's files of run so3, which carry the nominal values and write the
scale into ``*C_UNIT``.

======  =====  ================  ================  =========  =========================
Corner  Scale  Views (pF)        so3 (pF)          so3 unit   Largest relative change
======  =====  ================  ================  =========  =========================
slow    1.12   572.612           572.612           1.12 PF    9.3e-6 (rounding)
typ     1.00   511.261           511.261           1 PF       0
fast    0.88   449.909           449.909           0.88 PF    9.2e-6 (rounding)
======  =====  ================  ================  =========  =========================

Resistances are equal in all three files. Note that each ``adjust_rc``
scales the extracted values, not the result of the call before it.

Timing models
=============

Each of the six models (``func`` and ``solver_off`` at slow, typical and
fast) is written in a session of its own with one corner loaded, from the
mode's constraints without ``set_driving_cell``. ``make views-compare`` reads
each model back and compares it with flat timing of the final layout in the
same mode and corner, with the same libraries, parasitics and constraints.
It takes setup and hold at eight inputs (``hub_in_valid``,
``hub_in_data[0]``, ``hub_out_ready``, ``ring_in_valid``,
``ring_in_data[63]``, ``s_axi_awvalid``, ``s_axi_wdata[0]``,
``s_axi_rready``), clock-to-output late and early at seven outputs
(``hub_in_ready``, ``hub_out_data[143]``, ``ring_out_valid``,
``ring_out_data[0]``, ``s_axi_bvalid``, ``s_axi_rdata[0]``,
``scan_out[0]``), and the earliest and latest insertion delay of ``clk`` and
``aclk``. Model values are read from the tables at zero input and clock
slew, since the constraints give the ports no driver, and at 20 fF of load.

The largest difference (model less flat, in ps) of each quantity is given in
the following table for each mode and corner, over 204 rows.

======================  =========  ========  =========  ==========  =========  ==========
Quantity                func slow  func typ  func fast  off slow    off typ    off fast
======================  =========  ========  =========  ==========  =========  ==========
setup                   -0.1       0.0       0.0        +0.1        0.0        0.0
hold                    -0.1       0.0       0.0        -0.1        0.0        0.0
clock-to-output max     +3.5       +1.2      +0.8       +2.0        +1.2       +0.8
clock-to-output min     -1.8       -1.6      -1.0       -1.8        -1.6       -0.5
insertion min           0.0        0.0       0.0        0.0         0.0        0.0
insertion max           0.0        0.0       0.0        0.0         0.0        0.0
======================  =========  ========  =========  ==========  =========  ==========

The largest difference of all is 3.5 ps, at the late clock-to-output of
``scan_out[0]`` (``aclk``, through the clamp enable) in ``func`` at the slow
corner, against a limit of 10 ps in the comparison. The rows of ``func`` at
the slow corner are given in the following table (ns).

======================  ===================  =====  ========  ========  =======
Quantity                Port                 Clock  Model     Flat      ps
======================  ===================  =====  ========  ========  =======
setup                   hub_in_valid         clk    -0.1406   -0.1406   0.0
hold                    hub_in_valid         clk    1.8046    1.8046    0.0
setup                   hub_in_data[0]       clk    -0.6733   -0.6733   0.0
hold                    hub_in_data[0]       clk    1.2573    1.2573    0.0
setup                   hub_out_ready        clk    -0.5932   -0.5932   0.0
hold                    hub_out_ready        clk    1.8447    1.8447    0.0
setup                   ring_in_valid        clk    -0.7559   -0.7559   0.0
hold                    ring_in_valid        clk    1.2919    1.2919    0.0
setup                   ring_in_data[63]     clk    -0.6954   -0.6954   0.0
hold                    ring_in_data[63]     clk    1.2370    1.2371    -0.1
setup                   s_axi_awvalid        aclk   0.0326    0.0326    0.0
hold                    s_axi_awvalid        aclk   2.0023    2.0023    0.0
setup                   s_axi_wdata[0]       aclk   -0.4676   -0.4675   -0.1
hold                    s_axi_wdata[0]       aclk   1.8137    1.8137    0.0
setup                   s_axi_rready         aclk   -0.7762   -0.7762   0.0
hold                    s_axi_rready         aclk   1.8005    1.8005    0.0
clock-to-output max     hub_in_ready         clk    3.5275    3.5269    +0.6
clock-to-output min     hub_in_ready         clk    3.4783    3.4787    -0.4
clock-to-output max     hub_out_data[143]    clk    3.4388    3.4376    +1.2
clock-to-output min     hub_out_data[143]    clk    3.4114    3.4116    -0.2
clock-to-output max     ring_out_valid       clk    3.7331    3.7311    +2.0
clock-to-output min     ring_out_valid       clk    3.6468    3.6486    -1.8
clock-to-output max     ring_out_data[0]     clk    3.3478    3.3473    +0.5
clock-to-output min     ring_out_data[0]     clk    3.3192    3.3192    0.0
clock-to-output max     s_axi_bvalid         aclk   3.2659    3.2652    +0.7
clock-to-output min     s_axi_bvalid         aclk   3.2372    3.2374    -0.2
clock-to-output max     s_axi_rdata[0]       aclk   3.6444    3.6438    +0.6
clock-to-output min     s_axi_rdata[0]       aclk   3.5578    3.5577    +0.1
clock-to-output max     scan_out[0]          aclk   5.1803    5.1768    +3.5
clock-to-output min     scan_out[0]          clk    4.3624    4.3636    -1.2
insertion min           clk                  clk    2.3835    2.3835    0.0
insertion max           clk                  clk    2.6454    2.6454    0.0
insertion min           aclk                 aclk   2.5328    2.5328    0.0
insertion max           aclk                 aclk   2.5965    2.5965    0.0
======================  ===================  =====  ========  ========  =======

A first reading of the same models showed clock-to-output differences of
0.2 to 0.7 ns. They came from the reading, not from the models, and the
comparison now follows the model's own conventions:

- Setup and hold arcs hold the constraints' OCV derate (0.95 early, 1.05
  late) and no clock uncertainty. A model written without the derate read
  0.22 ns less setup at ``hub_in_valid``. The chip must therefore not derate
  these checks again (``set_timing_derate -cell_check``), and must add its own
  uncertainty.
- Clock-to-output and clock tree arcs are nominal, so the chip's derate
  applies to them as to any cell. They are compared with flat timing without
  a derate.
- Each output pin carries the capacitance of its wire inside the tile (up to
  0.214 pF at ``ring_out_valid``), and the tables count it in the total load.
  A timer that leaves that capacitance out reads ``ring_out_valid`` about
  0.5 ns early at the slow corner.
- The early clock-to-output arcs stand in the timing groups with an
  ``sdf_cond``, the late ones in the groups without.

In ``solver_off`` the clamps drive ``scan_out[8:0]`` directly (clamps 51 to
59 of ``u_iso``). The models of all three corners give these nine outputs no
timing arc and the attribute ``same_signal : "0"``, so they are constants at
0, and flat timing finds no path to them. ``scan_in[8:0]``, which feed only
solver flops, have no setup or hold arc in that mode. Every other port has
the same kinds of arc as in ``func``.

With the views' constraints the model sessions read a worst setup slack of
+0.228 ns and hold of +0.153 ns in ``func`` at the slow corner, where sign-off
read +0.181 ns and +0.178 ns with the driving cells (run so3).

LEF abstract
============

The router writes the abstract with ``write_abstract_lef
-bloat_occupied_layers`` from the final DEF. From its own database it stops
with an internal error, which is why the DEF is read. The script then keeps
only the TopMetal1 shapes of each supply pin as one port, drops the Metal1
rails, Metal5 straps and via stacks with their via definitions, and writes
the opening lines. ``make check-lef`` compares the result with the final DEF
and passed 15 of 15 targets.

The signal pins by edge and layer are given in the following table, as the
check counted them.

=====  =======  ====
Edge   Layer    Pins
=====  =======  ====
north  Metal2   420
west   Metal3   65
east   Metal3   65
=====  =======  ====

Every signal pin has the layer and rectangle of its DEF pin and touches the
outline (2256.000 x 1515.780 um). The supply pins are ``VDD_AON`` and
``VDD_SW`` (USE POWER) and ``VSS`` (USE GROUND), with 14, 40 and 68 TopMetal1
rectangles, which equal the nets' TopMetal1 straps in the DEF. All 14 feed
points of the sign-off configuration lie on a port of their own net. The
obstruction covers the whole outline on Metal1 to TopMetal1, and no pin or
obstruction lies on TopMetal2.

The antenna figures come from the router's abstract and are given per pin.
They are summarized in the following table.

=================================================  ===========================================
Figure                                             Value
=================================================  ===========================================
Inputs with ANTENNAGATEAREA                        274 of 286
Largest input gate area                            1.9344 um2 (``aclk``, the tree's first inverter)
Inputs with no gate behind them (no figure)        12, the unread inputs of the sign-off configuration
Inputs with ANTENNADIFFAREA (a diode inside)       24
Outputs with ANTENNADIFFAREA                       264 of 264
Smallest output diffusion area                     0.6324 um2 (``hub_out_data[10]``)
=================================================  ===========================================

The gate areas of ``scan_en`` (0.2132 um2) and ``aclk`` equal the input pin
areas of their single sinks in the cell LEF. No other value was compared.

Each bad input of ``make check-lef-bad`` was caught::

    signal pin positions               1 differ                     0                          FAIL
    BAD INPUT CAUGHT: signal pin positions
    supply pins                        2 of 3                       VDD_AON, VDD_SW, VSS       FAIL
    BAD INPUT CAUGHT: supply pins

The first copy moves ``hub_in_data[0]`` by one pin pitch (4.32 um), and the
second has no ``VDD_SW``.

Netlists and the rebuilt check
==============================

``build/views/mullein_hil.pg.v`` is the netlist with supplies. Its module
has ``VDD_AON``, ``VDD_SW`` and ``VSS`` as inout ports, and every cell and
SRAM has its supply pins connected. Antenna diodes stay in for LVS, and fill
cells are left out. The logic netlist ``mullein_hil.v`` is unchanged in
form.

Sign-off's rebuilt check compared the committed views with the build::

    PASS  rebuilt      7 of 7 items passed, 3 s

Run times
=========

The wall times at 4 threads are given in the following table.

============================================  ==========
Step                                          Time (s)
============================================  ==========
Netlists                                      1.0
Parasitics, three corners                     22.8
LEF abstract                                  1.4
Constraints of func, solver_off and shift     1.6 to 2.0 each
Timing model, func (each corner)              4.7 to 5.1
Timing model, solver_off (each corner)        2.3 to 2.4
``make views`` from an empty folder           52.9
``make views-checks`` (LEF and model checks)  20.6
============================================  ==========

Not checked
===========

The comparison covers 15 of 550 signal ports, at zero input slew and at the
constraints' load, and it reads the models with the timer that wrote them.
No timer of the chip has read the models, and the derate and load
conventions above are what a chip session must follow. The abstract was not
placed in a chip, so routing to the pins under the full-outline obstruction
and dropping TopVia2 onto the straps are untried. The netlist with supplies
was parsed, but neither simulated with the power intent nor compared in LVS.
The antenna figures were compared with the DEF only by presence, apart from
the two gate areas above.
