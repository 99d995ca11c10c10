==========================================================
Run so9: make signoff from a clean checkout, release 1.2
==========================================================

``make signoff`` ran in a fresh clone of commit 1eeec36 beside the folder of the locked limits, with an empty build folder
and the flow at 8 threads. While its sign-off run was in progress the clone was fast-forwarded to commit 3bd4f9f, which
changes only the timing record (an antenna diode on the clock pin's net was counted as a second load of the tree), so the
records ran with it. The run took 50 minutes and ended with exit 0. The final DEF equals that of layout g16 (sha256
``c7922860...``), and sign-off's rebuilt check found the committed views equal to the rebuilt ones.

1 Sign-off
==========

The verdict is SIGNOFF OPEN: every check passed but slack and goals, whose misses stand in tb/pending. ::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  bench        15 of 15 items passed
    OPEN  slack        59 of 60 items passed, 119 s
            fail setup/solver_off/slow_1p08V_125C: -0.078184 ns (at least 0), hub_in_data[65] to u_hub.entry_data[65]$_DFFE_PN0P_/D; 18 of 3940 endpoints miss
    PASS  gatesim      22 of 22 items passed, 282 s
    PASS  power        4 of 4 items passed, 308 s
    PASS  mutants      2 of 2 items passed, 349 s
    PASS  rtl          7 of 7 items passed, 452 s
    PASS  lvs          11 of 11 items passed, 496 s
    PASS  drc          3 of 3 items passed, 1906 s
    OPEN  goals        4 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 25 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN mullein_hil (not signed off): 30 passed; open: slack, goals; not applicable: frozen, levels

Every own check passed on the final netlist and layout: floorplan, isolation, power intent, the four-state runs with the
solver outputs unknown and after reset, the memory test, the scan flush, the four-state power-down and power-up run, the
view checks, the unreached-macro runs on the RTL, the timing, power and pins records (the solver-off power at 3.515 mW
against 4.0 mW). All 36 bad inputs were caught.

``make release`` on the same build (run rel5, 9 minutes) ended SIGNOFF FAIL on slack and goals, since the release bars
admit no open item. Its other 30 checks passed, among them coverage (99.4% lines, 98.6% branches), mutants (29 of 30 and
18 of 20) and DRC at the release bars.

2 Release 1.1 against release 1.2
=================================

The figures of release 1.1 (run so8, its ECO'd layout) and release 1.2 (this run) are given in the following table. Power
is at the typical corner, timing at the slow corner for setup and every corner for hold.

=====================================  ======================  ======================
Figure                                 Release 1.1             Release 1.2
=====================================  ======================  ======================
Workload power                         50.60 mW                18.11 mW
by part: registers, clock, macros,     31.1, 13.4, 2.8, 3.2    6.27, 6.60, 2.58, 2.66
other (mW)
by supply: VDD_AON, VDD_SW (mW)        12.8, 37.8              4.29, 13.81
Always-on power, solver off            11.89 mW                3.52 mW
Same, ring forwarding                  not measured            3.54 mW
Worst setup: func, solver_off, shift   +0.181, +0.181, +14.09  +0.197, -0.078, +13.93
Worst hold                             +0.042 ns               +0.055 ns
Clock skew, port register skew         0.269, 0.186 ns         0.683, 0.388 ns
Logic cells, placed cells              40,240, 54,228          34,635, 50,085
Register clock gates                   0 (u_clk_sw only)       222 (and u_clk_sw)
Flops behind a register gate           0                       6,138 of 6,654
Utilization after the ECO              56.0%                   55.4%
Static IR drop, worst rail             0.350%                  0.147%
DRC, LVS                               0, 11 of 11             0, 11 of 11
Lines, branches                        99.4%, 98.4%            99.4%, 98.6%
Mutants, control mutants               29 of 30, 18 of 20      29 of 30, 18 of 20
=====================================  ======================  ======================

Release 1.1's solver-off figure is by the record of release 1.2, with the still inputs at their idle levels (11.65 mW in
run t1, at duty one half). The static drop fell with the power. The timing and skew misses are traced in run g2.
