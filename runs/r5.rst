=========================================
Run r5: clamp rows, flush trace buffers
=========================================

Run r5 rebuilds the tile from the floorplan after the placed checks of r4
failed on three targets. The east trace buffers stood 0.43 um inside the
core edge, 56 clamps of ``u_iso`` lay more than 100 um from the fence, and
two repair buffers on solver nets (``rebuffer13883``, ``rebuffer13838``)
were placed outside the fence, one of them ahead of a clamp. No DEF of the
floorplan was written, so the starting utilization could not be measured.

Cause
=====

Macros were snapped down to the 0.48 um track grid, and the trace buffer is
685.49 um wide, which is no whole number of sites. The clamps had no place
of their own, so placement pulled them north towards the hub registers
that read them. Repair buffers were sorted into the fence only by where
they lay, never by the net they buffer. Once measured, the floorplan DEF
read 56.07% against a limit of 56%, because the outline was sized on the
synthesized flops and the scan flops that replace them are larger.

Fix
===

The east column of trace buffers is placed at the core edge minus its
width, off the track grid, and its pins are reached by off-track access.
Every cell of ``u_iso`` joins an exclusive region of two always-on rows
directly above the fence. Before each legalization, a cell that repair
adds is traced through repeaters to its driver and its loads: a cell fed
by the solver joins the solver's group, and a cell inside the fence that
drives always-on loads is moved north of the clamp rows. The outline
counts each flop at the area of its scan flop. The floorplan is written as
``2_floorplan.def``.

In the flow constraints, the paths from ``test_mode`` to ``scan_out`` are
declared false, because every sign-off mode holds ``test_mode`` by case
analysis. The hold margin is 0.1 ns again, and slew, load and fanout are
repaired once more on global-route parasitics before the antenna repair.

Results
=======

The project's layout checks gave the following verdicts on the floorplan
DEF and on the routed DEF.

=============================  ==============  =========================
Check                          Layout          Verdict
=============================  ==============  =========================
check-floorplan-start          2_floorplan     PASS (28), utilization 52.9%
check-floorplan                3_place         PASS (38)
check-isolation                3_place         PASS (17), farthest clamp 3.8 um
check-floorplan                6_final         PASS (38), utilization 55.70%
check-isolation                6_final         PASS (17)
=============================  ==============  =========================

The figures before and after are given in the following table. Flow
figures are on the flow's extraction and constraints, sign-off figures on
sign-off's own extraction and the three modes (``--only
slack,electrical,clocks``).

===================================  ============  ============
Figure                               r4            r5
===================================  ============  ============
Core (um)                            2176.80 x     2236.32 x
                                     1451.52       1493.10
Flow WNS (ns)                        -1.923        +0.279
Flow hold WNS (ns)                   -0.009        -0.024
Hold buffers after the tree          3,629         577
Global-route overflow (tracks)       80            66
Detailed-route violations            0             1
Detailed routing, wall time          17 min        about 1.5 min
Cells, fill left out                 56,378        53,447
Cell area, fill left out (um2)       880,788       843,741
Sign-off setup slack (ns)            +0.043        +0.209
Sign-off hold slack (ns)             +0.051        -0.017
Sign-off electrical                  FAIL (5)      FAIL (1)
Sign-off clocks                      PASS          PASS
===================================  ============  ============

The flow's WNS is now a recovery path from ``test_mode`` through the
solver reset's bypass, which is timed in the flow because ``test_mode`` is
free there.

Open problems
=============

Sign-off failed on two hold endpoints at the fast corner and one load::

    fail hold/func/fast_1p32V_m40C: -0.017428 ns, u_trace.write_word[9]$_DFF_PN0_/Q to u_trace.g_buffer[4].u_buffer.u_mem/A_DIN[9]; 2 of 14354 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer19375/X 317.2 fF (at most 300)

Both are repaired by the ECO of run e1. The router left one TopMetal1
spacing marker on ``hub_in_data[7]`` between the trace rows ("more nets
than tracks") and the antenna check one pin (``A_BIST_REN`` of trace
buffer 1). The ECO's routing cleared both, but the base run can show them
again. The RTL was synthesized from the working tree, which held other
changes not yet committed.
