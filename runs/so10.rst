================================================================
Run so10: make signoff from a clean checkout, release 1.2 signed
================================================================

``make signoff`` ran in a fresh clone of commit ae31ac1 beside the folder of the locked limits, with an empty build folder
and the flow at 8 threads. It took 60 minutes and ended with exit 0. The final DEF equals that of layout g19 (sha256
``15ca68b8...``), and sign-off's rebuilt check found the committed views equal to the rebuilt ones.

1 Sign-off
==========

The verdict is SIGNOFF PASS: 32 checks passed, frozen and levels are not applicable, and tb/pending is empty. ::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  bench        15 of 15 items passed, 87 s
    PASS  electrical   28 of 28 items passed, 122 s
    PASS  slack        60 of 60 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 135 s
    PASS  clocks       24 of 24 items passed, 304 s
    PASS  gatesim      22 of 22 items passed, 341 s
    PASS  power        4 of 4 items passed, 342 s
    PASS  ir           3 of 3 items passed, 420 s
    PASS  mutants      2 of 2 items passed, 431 s
    PASS  lvs          11 of 11 items passed, 600 s
    PASS  drc          3 of 3 items passed, 2293 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 32 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_step_cycles=156 synth_cells=36008 die_area_um2=3.4196e+06 core_area_um2=3.3383e+06 cell_area_um2=8.3336e+05 wire_length_um=3.5352e+06 power_mw=18.064 period_ns=8.695 setup_slack_ns=0.24537 hold_slack_ns=0.071948 timed_endpoints=43908 exceptions=10 excepted_endpoints=8734 max_delays_ns=48.695
    SIGNOFF PASS mullein_hil: 32 passed; not applicable: frozen, levels

The goals, each a line of the goals check: ::

    bench_step_cycles  156 (at most 161)
    die_area_um2       3.4196e+06 (at most 3.42e+06)
    power_mw           18.064 (at most 38)
    setup_slack_ns     0.24537 (at least 0.15)
    hold_slack_ns      0.071948 (at least 0.03)
    port_skew_ns       0.14895 (at most 0.25)
    clock_skew_ns      0.44828 (at most 0.5)

Every own check passed on the final netlist and layout: floorplan (41 targets), isolation (17), power intent (4), the
four-state runs with the solver outputs unknown and after reset, the memory test of the ten macros, the scan flush (14
targets, chains 8 x 561, 556, 728, 727 and 155), the four-state power-down and power-up run, the LEF check (15), the
comparison of the timing models with flat timing (204 rows), the unreached-macro runs on the RTL, and the timing, power
and pins records (9 targets). All 36 bad inputs were caught. The solver-off power record reads 3.503 mW against its limit
of 4.0 mW, and 3.534 mW with the ring forwarding three words a step.

Three mutants survive, as in run so9: 8 of the full draw (a constant of the trace wrapper's ``compared`` clear), and 100
and 109 of the control draw (``element[1]`` of the memory test in MARCH, and ``valid_3`` of lane 0's history unit without
its reset, which is release 1.0's mutant 108). The testbench is locked for this release.

The timing record of this build was written again at commit 32ba7f3, whose script counts each gate enable once in shift;
its figures are otherwise those of the make signoff run. The commits after ae31ac1 change, besides documents, the form of
the ECO scripts (ba4d208, 5d6b487 and cc8fc04: one tree walk, comments, one driver helper), each time run again on the
g19 route with the same final DEF, sha256 ``15ca68b8...``, and on the so10 build itself by ``make eco-picture``, and the
timing record's script.

2 Release 1.1 against release 1.2
=================================

The figures of release 1.1 (run so8, its ECO'd layout) and release 1.2 (this run) are given in the following table. Power
is at the typical corner, timing at the slow corner for setup and every corner for hold.

=====================================  ======================  ======================
Figure                                 Release 1.1             Release 1.2
=====================================  ======================  ======================
Workload power                         50.60 mW                18.06 mW
by part: registers, clock, macros,     31.1, 13.4, 2.8, 3.2    6.27, 6.63, 2.58, 2.58
other (mW)
by supply: VDD_AON, VDD_SW (mW)        12.8, 37.8              4.26, 13.81
Always-on power, solver off            11.89 mW                3.50 mW
Same, ring forwarding                  not measured            3.53 mW
Worst setup: func, solver_off, shift   +0.181, +0.181, +14.09  +0.252, +0.245, +13.91
Worst hold                             +0.042 ns               +0.072 ns
Clock skew, port register skew         0.269, 0.186 ns         0.448, 0.149 ns
Clock insertion, clk, slow (models)    2.38 to 2.65 ns         3.65 to 4.10 ns
Logic cells, placed cells              40,240, 54,228          34,635, 50,467
Register clock gates                   0 (u_clk_sw only)       222 (and u_clk_sw)
Flops behind a register gate           0                       6,138 of 6,654
Utilization after the ECO              56.0%                   55.4%
Static IR drop, worst rail             0.350%                  0.145%
DRC, LVS                               0, 11 of 11             0, 11 of 11
Lines, branches                        99.4%, 98.4%            99.4%, 98.6%
Mutants, control mutants               29 of 30, 18 of 20      29 of 30, 18 of 20
=====================================  ======================  ======================

Release 1.1's solver-off figure is by the record of release 1.2, with the still inputs at their idle levels (11.65 mW in
run t1, at duty one half). The static drop fell with the power. The timing and skew figures of release 1.2 come from the
ECO's clock corrections of runs g17 to g19.

3 Release bars
==============

``make release`` on the same build (run rel6, 10 minutes, exit 0) ended SIGNOFF PASS: 32 checks passed at the release
bars, frozen and levels not applicable. At the release bars only the design's own testbench counts: coverage 99.1% of
lines and 98.2% of branches, mutants 29 of 30 and 16 of 20 (control survivors 90, 100, 107 and 109; 90, a DRAIN case
match of the memory test, and 107, ``trace_read`` of the register port stuck at 1, are caught by the second testbench in
the sign-off run), and DRC with 590 rules (the kit's extra rules are not run for a release of over 10,000 cells). ::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mullein_hil: 32 passed; not applicable: frozen, levels
