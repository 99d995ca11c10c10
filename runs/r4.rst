===================================
Run r4: sign-off margins and ports
===================================

Sign-off on r3 (slack, electrical and clocks only) passed clocks and failed
the other two::

    fail setup/func/slow_1p08V_125C: -0.14063 ns, u_regs.trace_read_address[3]$_DFFE_PN0P_/Q to u_trace.g_buffer[4].u_buffer.collision_seen$_DFF_PN0_/D
    fail hold/func/fast_1p32V_m40C: -0.0928 ns, u_trace.write_pointer[3]$_DFFE_PN0P_/Q to u_trace.g_buffer[4].u_buffer.u_mem/A_ADDR[3]; 8 of 14328 endpoints miss
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_trace.g_buffer[4].u_buffer.u_mem/A_DIN[16] 0.6858 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_trace.bypass_word[15]$_DFF_PN0_/Q 337.5 fF (at most 300)
    fail port_buffers: 17 ports meet logic with no buffer or pad between

Cause
=====

The failing setup path had an ``inv_1`` and a ``buf_2`` driving 231 fF and
443 fF with slews of 1.4 ns, on the read address that fans out to all six
trace buffers. Repair after the tree ran on placement parasitics, which read
these long nets lighter than they route, and the flow repaired no slew or
load after placement. Sign-off's extraction read setup 0.35 ns and hold
0.08 ns worse than the flow's on the same layout. The scan inputs are
stitched after the stock port buffering, and setup repair took out the
buffers after the clamps at ``scan_out[0]`` to ``scan_out[8]``.

Fix
===

After the tree, ``repair_design`` runs with slew and load margins of 20%
ahead of ``repair_timing``. The setup margin is 0.35 ns and the hold margin
0.2 ns. A ``sg13g2_buf_2`` is put at every port that still meets logic
(14 ports).

Results
=======

The figures before and after are given in the following table. Flow
figures are on the flow's extraction and constraints, sign-off figures on
sign-off's own extraction and the three modes.

===================================  ============  ============
Figure                               r3            r4
===================================  ============  ============
Flow WNS of register paths (ns)      +0.206        +0.308
Flow hold WNS (ns)                   -0.017        -0.009
Hold buffers after the tree          638           3,629
Global-route overflow (tracks)       69            80
Detailed-route violations            0             0
Detailed routing, wall time          47 s          17 min
Cells, fill left out                 52,995        56,378
Cell area, fill left out (um2)       845,777       880,788
Utilization                          59%           60%
Sign-off setup slack (ns)            -0.141        +0.043
Sign-off hold slack (ns)             -0.093        +0.051
Sign-off slack                       FAIL          PASS
Sign-off clocks                      PASS          PASS
Sign-off electrical                  FAIL          FAIL
===================================  ============  ============

Open problems
=============

Electrical still fails on five pins after routing::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst _06476_/A2 2.585 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer21465/X 304.4 fF (at most 300), rebuffer4229/Y 302.5 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew22001/X 12 (at most 8)

``load_slew22001`` is a ``buf_16`` that repair put on a reset net with 8
loads; hold repair then added its buffers to the same net, which took it
to 12. The slew and load misses are small cells on nets that routed longer
than placement estimated. A repair of slew, load and fanout on global-route
parasitics, with the fence sorting ahead of its legalization, was not run.
The hold margin of 0.2 ns quadrupled the hold buffers and made detailed
routing 20 times slower, so a repair of hold on extracted parasitics after
routing would serve better than the margin. The remaining flow WNS of
-1.923 ns is the ``test_mode`` feed-through of run c1. Static drop, DRC,
LVS and the other sign-off groups were not run.
