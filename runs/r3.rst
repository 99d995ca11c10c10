=======================================
Run r3: routed tile, final DEF and GDS
=======================================

Run r3 takes c3 through global and detailed routing, antenna repair, fill
(``sg13g2_fill_1`` to ``_8``, no decap), the final database, its DEF and the
streamed GDS. Every stage restarts from the database of the one before.

Global routing ended with 69 tracks of overflow (Metal2 28, Metal4 22,
Metal5 14, Metal3 5), in the channels and along the north edge. Antenna
repair after global routing inserted 13 diodes. Detailed routing converged
to no violations in 47 s of wall time. The antenna check after it found 225
nets over the ratio, repair added 228 jumpers and 36 diodes, and the router
closed the second time with no violations and no antenna fault::

    Total wire length = 3360809 um.
    Total number of vias = 383906.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The final stage joins every supply pin by script: 133,224 cells (fill
included) inside the fence are on VDD_SW and 32,484 on VDD_AON, and
``check_power_grid`` finds every shape of VDD_AON, VDD_SW and VSS connected.

Results
=======

The figures of the routed tile are given in the following table (extracted
parasitics, both corners, flow constraints).

===================================  ==================
Figure                               r3
===================================  ==================
WNS (ns)                             -1.960
WNS of register paths (ns)           +0.206
TNS (ns)                             -17.6
Hold WNS (ns)                        -0.017
Hold TNS (ns)                        -0.019
Global-route overflow (tracks)       69
Detailed-route violations            0
Antenna violations                   0
Cells, fill left out                 52,995
Cell area, fill left out (um2)       845,777
Utilization                          59%
===================================  ==================

Open problems
=============

The nine setup misses are the ``test_mode`` feed-through to ``scan_out``
of run c1, which sign-off does not time. Two hold ends miss by 17 ps and
3 ps at the fast corner (``u_hub.hub_out_data[42]`` SCD, a shift path, and
``u_trace.g_buffer[4]`` A_BIST_ADDR[7]), because detailed routing changed
them after the repair on placement parasitics. One repair buffer drives
10 loads against the fanout limit of 8 (``rebuffer16587``), and
``u_trace.bypass_word[15]`` drives 0.31 pF against 0.30. Static drop, DRC
and LVS were not run on this layout.
