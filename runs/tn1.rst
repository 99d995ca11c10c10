=====================================================
Runs tn1 to tn3: a planned branch for the north band
=====================================================

Layout l4 met the release goals at 130 MHz with a largest mean ``clk`` arrival of 2.903 ns against 2.51 ns for l3,
although the only change between them was the placement of the hub port registers under their pins. Runs tn1 to tn3
rebuilt the tree stage of l4 on the same placement, each through ``make eco`` at 8 threads, and each was judged by
sign-off's slack, clocks, electrical, power and goals checks at 130 MHz (the 130 MHz sign-off configuration) on the
ECO'd layout. The tree stage took 19 to 43 s, the route 140 to 171 s, the ECO 58 to 70 s and the sign-off subset about 4
minutes.

1 Cause
=======

The trunk of layout l4 had no branch for the north band. Its always-on ``clk`` loads (hub port registers, ring,
register port, memory test and their gates) were left on the port net, and the builder reached them through a chain
of eleven ``sg13g2_buf_4`` at the pin (``clkbuf_1_0_0_clk`` to ``clkbuf_11_0__f_clk``) and then through leaves that
wandered along the band, for example from x = 1,139 to 1,072, 1,237, 797 and 1,008 um before the gate of
``u_hub.g_capture[0]``. The chain was the builder's delay against the solver branch. The west foot took only 49 of
the north band's registers, so the earlier note that the band hung behind the west foot did not hold on l4.

The cost lay on the solver branch, which sets the mean. The builder grew a tree of its own on each free trunk net,
two stages between the root and the west head and one halfway down the west channel, so the deepest branch read as
follows on placement parasitics at the slow corner.

==============================================  ==============
Stage                                           Arrival (ns)
==============================================  ==============
``clkbuf_0_clk`` (port net)                     0.144
``clk_trunk_root``                              0.252
two stages of the builder on the root net       0.484
``clk_trunk_west_head``                         0.604
one stage of the builder down the channel       0.726
``clk_trunk_west_foot``                         0.844
two solver buffers, ``u_clk_sw``                1.261
register at the far end of the solver tree      2.931
==============================================  ==============

On the global route the always-on registers then read 0.148 ns after the solver registers (2.760 against 2.612 ns),
so the tree stage added two ``sg13g2_buf_16`` at ``u_clk_sw`` and moved every register about 0.17 ns later.

2 Fix
=====

Run tn1 cut the north band into spans of 200 um and hung each span's loads on a ``sg13g2_buf_16`` tap at their centre,
nine taps in all, fed from the root together with the two heads. The builder then grew a tree of up to twelve stages on
the root net to delay the taps, the solver branch kept its two extra stages, and the balance on the global route was
unchanged (2.590 against 2.743 ns, two solver buffers again). In a trial of the tree stage with the root net held as
well, the builder did not balance across the held net, and the always-on registers stood 0.68 ns before the solver
registers (1.618 against 2.297 ns), which the flow does not correct.

Run tn2 gives the solver branch its own root. ``clk_trunk_root`` drives the west head alone on a held net, and both
channel nets are held, so no stage of the builder's lies between the pin and the west foot. A second root,
``clk_trunk_north``, stands beside it under the pin and drives the east head and the nine taps on a free net, which
the builder delays against the solver branch from the port net. The tree stage then read as follows.

::

    [INFO FLW-0977] tree, global route, slow corner: clk solver 2.329 ns, always-on 2.427 ns, aclk 1.984 ns
    [INFO FLW-0977] 1 buffers at the solver gate, global route, slow corner: clk solver 2.381 ns, always-on 2.409 ns, aclk 1.980 ns
    [INFO FLW-0974] 226 register gates: 1 clock pins moved up, 11 buffers added
    [INFO FLW-0976] register gates from -0.104 to 0.086 ns off their clock's mean

The builder's own report of the ``clk`` tree went from 2,416 to 2,631 ps (tn1) to 2,179 to 2,367 ps (tn2). Run tn3
added to tn2 one ``sg13g2_buf_1`` at the clock pin of each hub port register that led the ``clk`` mean by more than
0.04 ns on the global route (one register, ``hub_out_valid``). It was not kept, as described in section 4.

3 Results
=========

Sign-off's figures at 130 MHz are given in the following table, at the slow corner unless stated. The hub figures
are the earliest and latest clock arrivals of the 272 hub capture and output registers against the ``clk`` mean in
mode ``func``, read from sign-off's sink arrivals.

================================  ===============  ===============  ===============  ===============  ===========
Figure                            l4               tn1              tn2              tn3              Goal
================================  ===============  ===============  ===============  ===============  ===========
clock_latency_ns                  2.903            2.910            2.533            2.512            3.0
``clk`` mean, ``func``            2.903            2.881            2.533            2.512
``clk`` mean, ``solver_off``      2.868            2.910            2.510            2.503
``aclk`` mean                     2.140            2.148            2.118            2.155
clock_skew_ns                     0.292            0.287            0.328            0.297            0.45
port_skew_ns                      0.134            0.136            0.143            0.124            0.25
setup_slack_ns                    0.274            0.008            0.214            -0.164           0.10
hold_slack_ns                     0.039            0.050            0.067            0.034            0.03
power_mw                          19.92            20.36            20.43            20.42            22.0
clock_power_mw                    7.10             7.54             7.61             7.61
clock_slew_ps (typical)           61.5             64.6             58.7             60.0             150
hub registers, slow               -0.134 / -0.002  -0.107 / +0.122  -0.116 / +0.001  -0.063 / +0.018   0.1
hub registers, typical            -0.099 / -0.013  -0.096 / +0.058  -0.103 / -0.001  -0.056 / +0.008   0.1
hub registers, fast               -0.077 / -0.013  -0.076 / +0.023  -0.073 / +0.006  -0.038 / +0.011   0.1
================================  ===============  ===============  ===============  ===============  ===========

Layout tn2 is kept, and ``make eco`` from its committed scripts gave the same DEF again. Its mean insertion falls by
0.37 ns, within the aim of 2.6 ns, and every goal of the table is met but the hub rule, which one register misses
(section 4). The electrical and clocks checks pass on tn1, tn2 and tn3. The last ECO round of tn2 and tn3 left no
routing violation, and that of tn1 was not read.

4 Misses and weaknesses
=======================

In tn2 one hub register, ``hub_out_valid``, stands 0.116 ns before the ``clk`` mean at the slow corner and 0.103 ns at
the typical corner, so the hub rule of the tile's specification (section 19.12) is missed by 0.016 ns (l4 missed it by
0.034 ns). It hangs on a leaf without a gate. The buffer of tn3 brought every hub register within 0.063 ns at all
corners.

The worst setup path of every layout here, l3 and l4 included, runs from ``u_rst_core.stage_second`` (``clk``) through
the register port's read multiplexer to ``u_regs.s_axi_rdata`` (``aclk``): 0.104 ns on l3, 0.274 on l4, 0.008 on
tn1, 0.214 on tn2 and -0.164 on tn3. Its data path carries slews of 0.6 to 1.3 ns after repair (in tn3 an
``sg13g2_inv_1`` on 78 fF and an ``sg13g2_a22oi_1`` on 101 fF, 1.2 and 1.3 ns), so its slack moves by several tenths
between layouts with unrelated changes. The buffer of tn3 did not touch this path, yet it failed there, so tn3 was
not kept. The path needs its own repair before the hub buffer can be taken up again.

The clock power rose by 0.5 mW with the nine taps and the builder's delay on the north root. Not run on these
layouts: the other sign-off checks (DRC, LVS, antennas, IR drop and the rest), the 115 MHz configuration, and the
simulations.

5 Run tp1: always-on power with the solver off
==============================================

The project's power record of layout tn2 read 4.685 mW on ``VDD_AON`` with the solver off at 130 MHz, over the goal of
4.5 mW (4.145 mW at 115 MHz). Its clock part was 3.308 mW against 2.32 mW at 115 MHz in release 1.2 (2.62 mW scaled to
130 MHz), while the gates with their registers (0.725 mW) and the ungated registers (0.983 mW) were where release 1.2
put them. The difference lay in the parts of the designed tree that run with the solver off: the nine north-band taps
and the eleven stages of the ``aclk`` trunk, all ``sg13g2_buf_16``. Run tp1 (commit ecad21a) builds both from
``sg13g2_buf_8`` and keeps the ``clk`` trunk that sets the solver's depth. Its figures at 130 MHz (sign-off subset and
the power record) are given in the following table.

================================  ===============  ===============  ===========
Figure                            tn2              tp1              goal
================================  ===============  ===============  ===========
always-on power, solver off       4.685 mW         4.300 mW         4.5 mW
workload power                    20.43 mW         19.59 mW         22.0 mW
clock_latency_ns                  2.533            2.447            3.0
clock_skew_ns                     0.328            0.308            0.45
port_skew_ns                      0.143            0.170            0.25
setup, worst mode                 +0.214           +0.428           +0.10
hold                              +0.067           +0.039           +0.03
hub registers, slow               -0.116 / +0.001  -0.058 / +0.071  0.1
hub registers, typical            -0.103 / -0.001  -0.048 / +0.023  0.1
hub registers, fast               -0.073 / +0.006  -0.037 / +0.004  0.1
``aclk`` mean less ``clk`` mean   n/r              +0.028 / -0.023  
(slow / typical)                                   (fast -0.047)
================================  ===============  ===============  ===========

Layout tp1 is the final layout of release 1.3. Every hub port register now stands within 0.1 ns of the ``clk`` mean at
every corner, so the miss of section 4 is gone; the hub figures are read from sign-off's sink arrivals against the mean
of all ``clk`` sinks. The slack of the path from ``u_rst_core.stage_second`` to ``u_regs.s_axi_rdata`` remains as
described in section 4.
