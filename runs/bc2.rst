==============================================================
Run bc2: release 1.1 ECO, new clock sinks on leaf nets only
==============================================================

Run bc1 left the rise of the clock skew (0.261 to 0.293 ns) and of the port register skew (0.186 to 0.209 ns) after the
ECO untraced, and gave the ``clk`` nets that the router moved as the likely cause. This run traces it, changes the
ECO script, and measures the new layout. It was made in the working checkout at 8 threads, beside the folder of the
locked limits, on commit 7ef0a2a (the script change and the rebuilt views/1.1).

1 Cause
=======

The latest ``clk`` port register, ``u_hub.entry_data[98]``, hangs on ``clknet_leaf_131_clk``. Its leaf buffer is driven
by ``clknet_24_32__f_clk``, a net of the tree that drives three leaf buffers (``clkbuf_leaf_131_clk`` to ``_133_``) with
22 registers below them. Neither its wiring nor any other net on that register's path from the root was among the
router's moves. In the bc1 layout, however, the new ``compared`` register of trace buffer 2 was connected to
``clknet_24_32__f_clk`` itself: its fail register's leaf net already drove the fanout limit of 8, and the script took the
nearest net of the tree with room, which was this branch net. The new pin and its wire loaded the branch, and every
register under its three leaf buffers was clocked later (``u_hub.entry_data[98]`` 2.697 to 2.720 ns at the slow corner).
That is the rise of the port register skew, of the clock skew and of the models' latest ``clk`` insertion (+32 ps). The
three ``clk`` and ``aclk`` nets that the router moved lie on no path to that register.

The trace was made with a scratch script over the DEF of release 1.0 and of the bc1 layout (the nets of each register's
path from the tree's root, and which of them changed pins or wiring), which is not part of the repository.

2 Change
========

flow/bist_compared.tcl now connects a new clock sink to its own fail register's net if that has room, and otherwise to
the nearest net of the clock tree that drives no buffer of it (a leaf net) with room under the fanout limit. Trace buffer
2's register now hangs on ``clknet_leaf_135_clk``. The other trees (reset, scan enable, strobe and clear) keep the rule of
bc1: a try that applied the leaf rule to every tree needed a second buffer on the ``u_mbist.bist_clear`` tree and then
stopped with FLW-0960, because the tree of ``net12020`` had no room on its leaf nets for the buffer of its two new loads.
A new load on a branch of those trees delays only a reset, enable or strobe edge, which the timing checks cover.

The ECO stage still adds 41 cells, moves none, and routes the same 97 nets again. The DEF changed (sha256 ``23596b48...``
for ``4b3f870c...``). The LEF and the six timing models were rebuilt (``make bist_compared-views-update``) and committed
under views/1.1.

3 Results
=========

Sign-off ran on the new layout with ``--only frozen,parasitics,slack,clocks,electrical,goals`` (3.5 minutes). Frozen,
parasitics, electrical (28 of 28), slack (60 of 60) and clocks (24 of 24) passed. The goals check ended in ERROR only
because the two locked goals on the step length and die area read figures of checks that this run left out; the six ECO
goals passed. The figures of release 1.0 (run so5), of run bc1 and of this run are given in the following table.

================================  ==================  ==================  ==================
Figure                            Release 1.0 (so5)   bc1 layout          bc2 layout
================================  ==================  ==================  ==================
Setup, func and solver_off, slow  +0.181 ns           +0.181 ns           +0.181 ns
Setup, shift, slow                +14.099 ns          +14.088 ns          +14.088 ns
Hold, every mode, fast            +0.042 ns           +0.042 ns           +0.042 ns
Clock skew, slow                  0.261 ns            0.293 ns            0.269 ns
Port register skew, clk, slow     0.186 ns            0.209 ns            0.186 ns
Cells added, moved, removed                           41, 0, 0            41, 0, 0
Nets routed again                                     281                 281
================================  ==================  ==================  ==================

The own checks on the new ECO'd layout and its netlist (``make checks checks-bad`` with the ECO's layout, 7.8 minutes) and
the view checks passed: floorplan 41 targets, isolation 17, power intent 4, the four-state solver-off and reset runs, the
memory test of all ten macros and the scan flush, every bad input caught; the LEF check 15 of 15 and the models against
flat timing over 204 rows.

4 Views against release 1.0
===========================

The LEF differs from 1.0's only in the antenna figures of ``hub_in_data[58]``, ``[67]`` and ``[73]``, whose nets the
router moved. The models have the same pins and arcs, and the clock insertion of ``clk`` is now within 1% of 1.0's. The
arcs that differ from 1.0's by more than 1% and 0.5 ps, with their traced causes:

- ``ring_in_data[22]``, func: setup 24 ps lower and hold 22 ps higher at the slow corner (7.6 ps and 6.8 ps at the fast
  one). The router moved the wire of the net between the port's delay cell ``input3609`` and the hold cell ``hold20270``,
  whose load fell from 13.2 to 10.4 fF, so the input's path to ``u_ring.in_data[22]`` is 23.8 ps faster at the slow
  corner. A chip that drives this input has 22 ps less hold margin on it than with 1.0's model.
- ``s_axi_araddr[*]``, solver_off: setup up to 31 ps higher at the slow corner (under 1.5% of 2.54 ns). The register
  port's read path to ``u_regs.s_axi_rdata[19]`` runs through nets beside the moved wires (``_05733_``, ``_05822_``,
  0.6 and 1.5 fF more), 31 ps slower. The same path is the one whose shift-mode slack went from +14.099 to +14.088 ns.

The paths were read with the timer on both layouts with the views' slow SPEF and the func and solver_off constraints
without driving cells, in scratch sessions that are not part of the repository. The comparison of the models was made by
a scratch script over each table's values.
