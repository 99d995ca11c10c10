=====================================================
Runs g17 to g19: clock offsets corrected in the ECO
=====================================================

Layout g16 (run so9) missed three goals of release 1.2: setup in ``solver_off`` (-0.078 ns), port register skew (0.388
ns) and clock skew (0.683 ns). Runs g17 to g19 kept g16's route (the same netlist, floorplan, placement, tree and detailed
route, built at 8 threads) and changed only the ECO stage on the routed tile. Each was judged by sign-off's slack,
clocks, electrical, power and goals checks on the ECO'd layout.

1 Causes read on layout g16
===========================

The causes were read from sign-off's timing of g16 (its register clock arrivals and paths) and from the project's own
timing sessions on the tree-stage database with placement parasitics and on the final database with sign-off's
parasitics.

- **The always-on clock read slower once routed.** At the slow corner the solver's registers stood at 3.59 to 3.75 ns and
  the always-on registers at 3.73 to 4.27 ns. The mean of all registers (the reference of the port budgets in ``func``)
  was 3.747 ns, and that of the always-on registers (the reference in ``solver_off``) 4.009 ns. The gap was 0.26 ns at the
  slow corner, 0.12 ns at the typical and 0.03 ns at the fast one. On the path to a hub input register, the always-on
  trunk (about 25 stages of small inverters and buffers along the strip, several on 100 to 170 um of wire) gained 0.72 ns
  from the tree stage to sign-off, stage by stage, while the solver's path through ``u_clk_sw`` (mostly 8x and 16x buffers)
  gained 0.32 ns (both with the 5% late derate). The routed clock wires were 12% longer than their bounding boxes in total, so the gain came from the routed load on the
  weak stages, not from detours.
- **Hold cells far beyond the need on the hub inputs.** The failing path from ``hub_in_data[65]`` carried two
  ``sg13g2_dlygate4sd3_1`` and a buffer from the ECO's hold repair: 0.52 ns at the fast corner, 1.28 ns at the slow one.
  Without them its hold slack at the fast corner would be about 0.07 ns on sign-off's parasitics; the ECO's repair, aiming
  for 0.08 ns on its own extraction, added 0.52 ns where a few hundredths were missing. The ECO's timer sees only the flow's
  constraints, in which the hub input registers stood 0.16 ns after the ``func`` mean, so the
  repair spent setup that ``solver_off`` did not have.
- **The trace read registers set the top of the skew.** Held 0.12 ns behind their macros' ``aclk`` read port at the tree
  stage, they stood 0.17 to 0.45 ns behind it after routing.

2 Changes
=========

Each change is in ``flow/eco.tcl`` and ``flow/eco_clock.tcl``, and acts once, on the ECO's extraction, before hold repair.

- The solver branch gets buffers at the output of ``u_clk_sw`` until the mean arrival of its 5,044 registers reaches that
  of the 1,455 always-on registers at the slow corner, within 0.06 ns. Every solver register and bank macro moves
  together, so their skew to each other is kept; hold across the domains is repaired afterwards.
- Each trace read gate loses holding buffers while its registers stay 0.12 ns after the macro's read port without them.
- A register gate of ``clk`` whose registers stand more than 0.18 ns before the clock's mean gets buffers at its clock pin
  (three at most, while its latest register stays within 0.18 ns after the mean); one whose registers stand more than 0.18
  ns after the mean moves its clock pin up the tree by one net of the same polarity, if that net has room under the fanout
  limit.
- Hold repair runs without ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``, and is asked to keep 0.3 ns of setup.
- Stale hold cells are removed before the trace rows get their buffers, and a single row's pins get a buffer too when
  the driver stands more than 250 um away.
- A third ECO round may follow when the second round's routing leaves hold under the margin.

3 Runs
======

The runs and their results are given in the following table; figures are sign-off's, setup at the slow corner over every
mode, hold over every corner, power at the typical corner.

=====  =======================================================  ======  ======  ======  ======  ======  =============
Run    ECO change                                               Setup   Hold    Power   Port    Clock   Decision
                                                                (ns)    (ns)    (mW)    skew    skew
=====  =======================================================  ======  ======  ======  ======  ======  =============
g17    solver branch: 4 buffers (offset 0.320 to -0.004 ns on   +0.239  +0.062  18.06   0.165   0.605   continue
       the extraction); 5 trace holding buffers removed; hold
       repair without the largest delay cells
g18    g17, and the two early gates (memory test command,       +0.248  +0.029  18.06   0.146   0.436   continue
       trace buffer 4 compare) one buffer each; stale hold
       cells before the trace rows; 161 trace-row buffers
g19    g18 and a third ECO round                                +0.245  +0.072  18.06   0.149   0.448   final
=====  =======================================================  ======  ======  ======  ======  ======  =============

Run g17 met the setup, hold and port skew goals but failed the electrical check: the removal of a stale hold cell in
front of trace buffer 4's ``A_DIN[20]`` had joined the pin to a net from the strip that also fed buffer 1, and the trace
rows had been buffered before that removal (0.639 ns of slew against 0.595 ns at the slow corner), and ``B_REN`` of
buffer 4 took 0.391 ns against 0.38 ns at the fast corner over a 1.5 mm route round the macros. Its clock skew, 0.605 ns,
now came from the always-on domain alone: the memory test command registers and trace buffer 4's compare registers
early, the trace bypass and ring capture registers late. ::

    g17  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_trace.g_buffer[4].u_buffer.u_mem/A_DIN[20] 0.6387 ns (at most 0.5952)
    g17  fail clock_skew_ns: 0.60497 (at most 0.5)

In run g18 no late gate moved (on the ECO's extraction none stood more than 0.18 ns late), and the two early gates took
one buffer each. Hold then missed by 0.0007 ns at trace buffer 0's ``B_ADDR[6]`` (0.029 ns at sign-off, 0.054 ns on the
ECO's extraction after its second round, whose routing had taken it under the margin). Run g19 added the third round,
which gave that pin a delay cell. ::

    g18  fail hold_slack_ns: 0.029329 (at least 0.03)
    g19  figures: power_mw=18.064 period_ns=8.695 setup_slack_ns=0.24537 hold_slack_ns=0.071948

Run g19's ECO log: the solver branch took 4 buffers, 5 trace holding buffers went, 237 stale hold cells went, 161
trace-row buffers went in, and the ECO's own timing after round 3 read setup +0.132 ns and hold +0.082 ns on the flow's
constraints. Its layout is the one signed off in run so10.

4 Not done
==========

The correction is measured on the ECO's extraction, which holds the kit's nominal RC model at both corners; sign-off's
slow corner reads the always-on branch later still, so the figures above, not the ECO's, decide. The tree stage itself
still builds the always-on trunk from weak cells on long wires; a tree built to the routed load would need less
correction. Whether the hold repair's setup margin bound any cell was not traced.
