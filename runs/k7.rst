==================================================
Runs k1 to k7: the designed clock tree at 130 MHz
==================================================

Release 1.3 asks for a tree about 1 ns shallower than that of release 1.2, balanced at the tree stage so that it stays
balanced once routed. Runs k1 to k6 built the tree stage anew on the release 1.2 netlist synthesized and placed at 130
MHz (constraints/mullein_hil_flow.sdc), each through make cts, route and eco at 4 threads. Runs k4, k6 and k7 were judged
by sign-off's slack, clocks and electrical checks at 130 MHz (signoff/mullein_hil_130.toml) on the ECO'd layout.

1 The tree of release 1.2 at 130 MHz
====================================

With the builder's defaults (sg13g2_buf_4 and smaller, a buffer every 160 um, ``u_clk_sw`` where placement left it in
the west channel) the tree stage on this placement reached the ``clk`` registers at 3.30 to 3.61 ns at the slow
corner, through up to 38 levels and 2,048 buffers, and the ``aclk`` registers at 0.88 to 0.94 ns, so 21
``sg13g2_buf_4`` went in at the ``aclk`` root. The always-on branches were chains of weak buffers that the builder
added to wait for the solver branch.

2 Design
========

The sink map below is that of the placed netlist. Register gates are counted with their registers.

================================  ========  ========  ========  =====================================
Region                            ``clk``   ``aclk``  Gates     Notes
================================  ========  ========  ========  =====================================
Solver region (fence)             5,044     0         183       314 registers directly behind
                                                                ``u_clk_sw``, 8 bank clock pins
North band                        1,024     147       28 + 2    hub, register port, ring, memory test
Channels                          246       8         6
South band                        185       0         4
Trace buffer clock pins           18        6
================================  ========  ========  ========  =====================================

``flow/clock_tree.tcl`` runs first in the tree stage. It finds the channels from the gaps between the always-on macros,
moves ``u_clk_sw`` to the fence just north of the clamp rows at the mean x of the 5,044 solver registers
(x = 1,120.8 um), and builds the trunk of ``sg13g2_buf_16``: a root under the ``clk`` pin, a head at the top of each
channel (x = 740.2 and 1,515.4 um, y = 1,380.7 um) and a foot in the south band (y = 899.6 um). The west foot drives
``u_clk_sw`` and the west half of the channel and south band loads, the east foot the east half. Trunk nets are kept on
Metal5 and TopMetal1, and every clock net above the leaves on Metal4 to TopMetal1 (``flow/fastroute.tcl``). The
``aclk`` trunk runs the same way, down the west channel, along the south band, up the east channel and back to the
centre of its registers, 3,039 um with a ``sg13g2_buf_16`` every 304 um (11 stages after the root). The builder then
grows the rest on ``sg13g2_buf_4``, ``_8`` and ``_16`` with clusters of 8. After the tree, ``flow/cts_repair.tcl``
routes the tile globally, adds ``sg13g2_buf_16`` at the clock pin of ``u_clk_sw`` while the solver registers lead the
always-on registers by more than 0.03 ns, and brings the register gates within 0.04 ns of their clock's mean on that
route.

The layer values that the estimates use are those of the platform: Metal5 0.684 ohm/um and 0.086 fF/um, TopMetal1
0.0128 ohm/um and 0.111 fF/um, against 2.49 ohm/um and 0.145 fF/um for a clock wire priced by default. A 480 um
channel segment on TopMetal1 thus has 6 ohm, and its stage is set by the buffer. Routed and extracted, a trunk stage
(``sg13g2_buf_16`` and its 300 to 500 um segment) takes 0.10 ns at the slow corner and 0.044 ns at the fast one,
``u_clk_sw`` 0.22 and 0.10 ns.

3 Runs
======

The runs are given in the following table; latencies are the mean arrival of the ``clk`` registers in the solver
region, of the always-on ``clk`` registers and of the ``aclk`` registers at the slow corner.

=====  ==============================================  ====================  ====================  ====================
Run    Change                                          Tree stage (ns)       Global route (ns)     Routed (ns)
=====  ==============================================  ====================  ====================  ====================
k1     trunk cells fixed in place; stopped, a          not read              not read              not read
       fixed trunk cell overlapped the ``aclk``
       root
k2     trunk cells held but legalized, 12 ``aclk``     2.33 / 2.35 / 2.32    2.24 / 2.43 / 2.36    1.82 / 1.99 / 1.85
       stages
k3     clock nets above leaves on Metal4 and up,       not read              2.23 / 2.30 / 2.30    1.78 / 1.89 / 1.85
       balance on a global route, 1 buffer
k4     2 buffers (lead over 0.03 ns)                   2.35 / 2.20 / 2.23    2.32 / 2.31 / 2.30    1.87 / 1.89 / 1.85
k6     11 ``aclk`` stages, gates aligned on the        2.35 / 2.20 / 2.14    2.32 / 2.29 / 2.21    1.87 / 1.90 / 1.76
       global route within 0.06 ns
k7     gates aligned within 0.04 ns                    2.35 / 2.21 / 2.14    2.32 / 2.30 / 2.21    1.87 / 1.91 / 1.76
=====  ==============================================  ====================  ====================  ====================

The routed column is the flow's own extraction of the detailed route, before the ECO. Global routing made the solver
branch 0.09 ns faster and the always-on branch 0.08 ns slower than the placement estimate in k2, when the solver's
distribution was priced and routed on Metal2 and up. In a trial on the same placement with the clock nets above the
leaves on Metal4 and up, the solver branch moved 0.02 ns and the always-on branch 0.11 ns from the tree stage to global
route. The always-on leaves in the crowded north band keep that drift, which the balance on a global route takes out.

4 Sign-off
==========

Sign-off's figures of k4 and k6 on the ECO'd layout at 130 MHz are given in the following table.

===============================  ===========  ===========  ======
Figure                           k4           k6           Goal
===============================  ===========  ===========  ======
clock_latency_ns                 2.512        2.428        3.0
``clk`` mean, slow / fast        2.426/1.044  2.428/1.046
always-on mean, slow / fast      2.403/1.011  2.380/1.001
``aclk`` mean, slow / fast       2.512/1.105  2.415/1.064
clock_skew_ns                    0.442        0.311        0.45
port_skew_ns                     0.140        0.143        0.25
clock_slew_ps (typical)          65.3         66.2         150
hold_slack_ns                    0.049        0.039        0.03
setup_slack_ns                   -0.567       -0.538       0.10
===============================  ===========  ===========  ======

Every endpoint of k6 with less than 0.10 ns of setup at the slow corner (268 in ``func``, 214 of them missing) lies in
four classes: the trace read data (192
endpoints, -0.538 ns), the hub inputs (70, -0.343 ns), one memory test compare inside a trace buffer
(``expect_loaded`` to ``failed``, -0.512 ns) and five memory test writes into the trace buffers (-0.040 ns). Release
1.3's RTL takes the first two out and registers every SRAM output ahead of the compare; the other endpoints keep at
least 0.10 ns. Hold (0.039 ns) is met after the ECO's repair; before it, on the flow's extraction of the routed tile, hold missed by
up to 0.54 ns (k6), in k4 at the trace buffers' inputs, whose hold at the slow corner is 0.84 ns.

In k7 the misses are the same classes: the compare inside a trace buffer at -0.579 ns, the trace read data at -0.567
ns and the hub inputs at -0.177 ns; the memory test writes keep their 0.10 ns.

The ECO's clock corrections found nothing to do on k6 and k7: the solver branch stood 0.065 ns after the always-on registers
on its extraction (k7: 0.038 ns; it corrects a solver branch that leads by more than 0.06 ns), no trace read holding buffer could go,
and no register gate stood more than 0.18 ns from the mean. On k4 it had added one buffer at ``u_hub.u_gate_head``.

On sign-off's parasitics the 272 hub entry and output registers stand 0.128 ns before to 0.094 ns after the ``clk``
mean at the slow corner, 0.106 ns before to 0.035 ns after it at the typical corner and 0.080 ns before to 0.007 ns
after it at the fast corner, so the goal of 0.1 ns is missed by 0.028 ns at the slow corner: the early end is
``hub_in_ready`` on a leaf of the always-on branch and the entry registers of two gates at -0.109 ns, the late end the
entry registers of one gate at +0.094 ns. The register gates were aligned on the global route within 0.06 ns and
spread to 0.11 ns on sign-off's extraction.

Not run: the other sign-off checks (power, IR drop, DRC, LVS and the rest) and the 115 MHz configuration on these
layouts. The detailed route of k6 left one spacing violation on TopMetal1, on a signal net into trace buffer 5, and
that of k7 none; the last round of each ECO left none.
