=========================================================
Run t1: timing record and region figures of layout f4
=========================================================

Run t1 times the final layout f4 (commit 2e2c100) in its own OpenSTA sessions, one for each corner and mode, with the
parasitics that sign-off extracted in run so3, the mode constraints and the sign-off corners' Liberty files (the kit's
cells and the two SRAM views at the slow and fast corners). The 5% derates come from the constraints. The command was::

    make -j2 timing-record RECORD_DIR=build/h4 RECORD_PARASITICS=build/so_full_f4/parasitics

The six sessions took 61 s of wall time at one thread each, with the scripts of commit c14a0f2. Twelve unloaded register
port and hub inputs have no net in the SPEF, and every other net is annotated.

Worst paths
===========

The five worst setup paths of each mode at the slow corner are given in the following table. Every one starts or ends at
a trace buffer or a port.

==========  ==========  ==================================================  ==========================================
Mode        Slack (ns)  Path                                                Limit
==========  ==========  ==================================================  ==========================================
func        +0.181      trace buffer 3 ``B_DOUT[23]`` to ``read_data[23]``  read access 6.93 ns on ``aclk``, captured
                                                                            on ``clk`` one ``clk`` period later
func        +0.242      trace buffer 3 ``B_DOUT[24]``                       the same, 6.94 ns
func        +0.296      trace buffer 4 ``B_DOUT[11]``                       the same, 6.93 ns
func        +0.300      trace buffer 3 ``B_DOUT[28]``                       the same, 6.98 ns
func        +0.303      ``hub_in_valid`` to ``u_hub.entry_data[114]``       hub port budget, 2.04 ns inside
solver_off  +0.181      trace buffer 3 ``B_DOUT[23]``                       read access 6.93 ns
solver_off  +0.191      ``hub_in_valid`` to ``u_hub.entry_data[114]``       hub port budget, 2.04 ns inside
solver_off  +0.242      trace buffer 3 ``B_DOUT[24]``                       read access 6.94 ns
solver_off  +0.246      ``hub_in_valid`` to ``u_hub.entry_data[15]``        hub port budget, 1.99 ns inside
solver_off  +0.279      ``hub_in_valid`` to ``u_hub.entry_data[106]``       hub port budget, 1.97 ns inside
shift       +14.099     ``s_axi_araddr[0]`` to ``u_regs.s_axi_rdata[9]``    register port budget, 5.03 ns inside
shift       +14.570     ``s_axi_araddr[0]`` to ``u_regs.s_axi_rdata[6]``    the same, 4.55 ns
shift       +14.609     ``s_axi_araddr[0]`` to ``u_regs.s_axi_rdata[5]``    the same, 4.52 ns
shift       +14.744     ``s_axi_araddr[0]`` to ``u_regs.s_axi_rdata[11]``   the same, 4.39 ns
shift       +14.753     ``s_axi_araddr[0]`` to ``u_regs.s_axi_rdata[12]``   the same, 4.38 ns
==========  ==========  ==================================================  ==========================================

The hub paths lose 0.11 ns in mode ``solver_off`` because the stopped solver branch leaves only the always-on registers in
the mean ``clk`` arrival, which then lies 0.11 ns later, and the hub budgets count from it.

The five worst hold paths of each mode at the fast corner are given in the following table. The SRAM hold times set the
limit, except at the register port, whose minimum delay outside is 0 ns.

==========  ==========  ==================================================  ==========================================
Mode        Slack (ns)  Path                                                Limit
==========  ==========  ==================================================  ==========================================
func        +0.042      ``u_trace.write_pointer[4]`` to trace buffer 3      SRAM hold 0.31 ns at ``A_ADDR[4]``
func        +0.062      ``u_trace.write_pointer[6]`` to trace buffer 3      SRAM hold 0.32 ns at ``A_ADDR[6]``
func        +0.071      ``u_trace.write_pointer[4]`` to trace buffer 0      SRAM hold 0.32 ns at ``A_ADDR[4]``
func        +0.076      ``s_axi_wdata[3]`` to ``u_regs.config_address[3]``  register port at 0 ns outside, 0.15 ns inside
func        +0.078      lane 2 ``bank_data[13]`` to bank 2                  SRAM hold 0.28 ns at ``A_DIN[13]``
solver_off  +0.042      the first four as in ``func``
solver_off  +0.086      ``u_regs.trace_read_address[3]`` to trace buffer 0  SRAM hold 0.32 ns at ``B_ADDR[3]``
shift       +0.042      the five as in ``func``
==========  ==========  ==================================================  ==========================================

Clocks
======

The insertion delay of each branch is given in the following table, midway between the early and late arrival at each
register (the reference of the port budgets). The solver branch is every register behind ``u_clk_sw``. The arrival at
the first cell of each tree is the delay of the ``sg13g2_buf_4`` that the constraints put before the pin, and taken off
the register figures it leaves the insertion delay from the pin.

===========  ==============  =========  =====================  =====================
Clock        Branch          Registers  Slow, min to max (ns)  Fast, min to max (ns)
===========  ==============  =========  =====================  =====================
``clk``      first cell      1          0.030                  0.015
``clk``      always-on       1,449      2.528 to 2.701         1.087 to 1.141
``clk``      solver          5,040      2.440 to 2.514         1.124 to 1.180
``aclk``     first cell      1          0.063                  0.027
``aclk``     always-on       155        2.629 to 2.656         1.123 to 1.152
===========  ==============  =========  =====================  =====================

The skew at the port registers, counted as in the budgets from the mean arrival of all registers of the clock, is given in
the following table.

=========  =========  ==========================  ==========================
Clock      Registers  Slow: mean, farthest (ns)   Fast: mean, farthest (ns)
=========  =========  ==========================  ==========================
``clk``    423        2.510, 0.186                1.145, 0.058
``aclk``   149        2.638, 0.018                1.143, 0.020
=========  =========  ==========================  ==========================

The worst slacks between the two clocks are given in the following table. They bound how far the chip may move one clock
pin against the other. ``aclk`` may arrive up to 0.181 ns after ``clk`` (setup from ``aclk`` to ``clk``) and up to
0.179 ns before it (hold from ``aclk`` to ``clk``).

=================  ===========  ===========  ===========  ===========
Crossing           Setup, slow  Hold, slow   Setup, fast  Hold, fast
=================  ===========  ===========  ===========  ===========
``aclk`` to clk    +0.181       +0.482       +2.939       +0.179
``clk`` to aclk    +3.690       +0.795       +6.753       +0.247
=================  ===========  ===========  ===========  ===========

Comparison with sign-off
========================

The record was compared path by path with the setup and hold reports of run so3 (``timing/MODE/CORNER``). The figures are
given in the following table.

===================================  ==============  ==============
Figure                               so3             t1
===================================  ==============  ==============
Worst setup, func / solver_off       +0.1811         +0.181
Worst setup, shift                   +14.0989        +14.099
Worst hold, func / solver_off        +0.0423         +0.042
Worst hold, shift                    +0.0424         +0.042
Port skew, clk / aclk, slow          0.186 / 0.018   0.186 / 0.018
Port skew, clk / aclk, fast          0.058 / 0.020   0.058 / 0.020
Mean clk arrival, slow / fast        2.510 / 1.145   2.510 / 1.145
Clock skew, clk, slow                0.261           0.261 (2.440 to 2.701)
===================================  ==============  ==============

Every path of the record appears in the sign-off report with the same startpoint, endpoint and slack to the last digit
printed, in the same order of slack. The two agree because both read the same layout, SPEF, Liberty files and constraints into
OpenSTA. The record therefore shows no independent timing, only what limits each path.

A session with a missing SPEF fails as it must (``make timing-record-bad``)::

    TIMING RECORD FAIL: cannot read build/h4/bad/missing.spef
    BAD INPUT CAUGHT: missing.spef

Always-on power with the solver off
===================================

The power of the always-on domain with the solver off was first measured on layout f4 in an OpenSTA session of its own
(now ``make power-record``, below): the typical Liberty files, sign-off's typical SPEF, the ``solver_off`` constraints, every data input
and every SRAM enable held still (activity 0), the resets inactive, and both clocks running. Each instance's power was
summed by domain, taking the group of the solver fence as ``VDD_SW``. The same split was applied to sign-off's instance
power of the workload in run so3. The figures are given in the following table.

==============================  ===============  ===============  ========
Case                            ``VDD_AON`` mW   ``VDD_SW`` mW    Run
==============================  ===============  ===============  ========
Workload, typical corner        12.7             37.7             so3
Solver off, data still          11.7             0                t1
==============================  ===============  ===============  ========

With the solver off, 4.3 mW goes to the ``clk`` and ``aclk`` trees and 7.3 mW to the always-on flops, whose clock pins
toggle every cycle because they have no clock gate. The figure is a floor, because ring forwarding and register accesses
add to it. The kit's SRAM views charge an access at every clock edge at which the enables are high, so the enables were held
at 0. Left at the default duty of one half, the idle trace buffers read 29 mW.

The figures of this section are now made by ``make power-record``, which ran on layout f4 in 29 s at two threads with
``RECORD_PARASITICS=build/so_full_f4/parasitics`` and ``RECORD_POWER=build/so_full_f4/power`` and gave the table above
(12.726 and 37.680 mW for the workload, 11.650 mW with the solver off). It takes each instance's domain from the solver
fence group and fails where a supply pin lies on the other net, a table row is unparsed or an input is missing. The
workload part reads no parasitics, because the table holds sign-off's power of each instance. Its parts add up to the
figures of run so3 (macro 2.843, clock 13.402, register 31.001, other 3.161, total 50.406 mW). The clock part is now the
cells on which the timer carries a clock in the mode of the case, which gives 4.329 mW with the solver off against 4.330
mW from cell names. A table whose first row has lost a field fails as it must (``make power-record-bad``)::

    POWER RECORD FAIL: unparsed line 2 of build/h6/records/bad/instances.tsv: 'ANTENNA_1 sg13g2_antennanp ...'
    BAD INPUT CAUGHT: unparsed line

Region utilization
==================

The floorplan check now measures the always-on strip (the core above the fence) and the solver region (the fence) apart,
with cells counted by their group. It holds the cells of each region to the placement density (``PLACE_DENSITY``, 0.60)
of the area that the region's macros leave. The figures of layout f4 are given in the following table.

==============================  ==================================  ==================================
Region                          Floorplan (``2_floorplan.def``)     Final (``eco/6_final.def``)
==============================  ==================================  ==================================
Core                            53.04%                              56.02%
Always-on strip, 1.428 mm2      73.58%, cells 28.05% of free area   76.86%, cells 36.97% of free area
Solver region, 1.910 mm2        37.68%, cells 33.78% of free area   40.44%, cells 36.72% of free area
==============================  ==================================  ==================================

The check passed 31 targets on the floorplan and 41 on the final layout, and the four bad inputs of
``make check-floorplan-bad`` still miss their named targets. A copy of the flow settings with ``PLACE_DENSITY`` = 0.30,
run by hand, fails both region targets::

    always-on strip utilization        76.86%, cells 36.97%         cells <= 30% of free area  FAIL
    solver region utilization          40.44%, cells 36.72%         cells <= 30% of free area  FAIL
    FLOORPLAN CHECK FAIL (2 of 41 targets missed)

That bad input is now the first target of ``make check-floorplan-bad``, with the solver region's line as the expected miss.

Not covered
===========

The typical corner, setup at the fast corner and hold at the slow corner are left to sign-off, which times all of them.
The power figures rest on the typical corner only.
