====================================================================
Run so8: make signoff from a clean checkout (c0a3649), both releases
====================================================================

``make signoff`` ran in a fresh clone of commit c0a3649 beside the folder of the locked limits, with an empty build folder
and the flow at 8 threads. Since run so7 the target also builds release 1.1 (the patched copy, its synthesis, the ECO
``bist_compared`` on the released layout and its views) and runs the sign-off of signoff/mullein_hil_bist_compared.toml,
the own checks on the ECO'd netlist, the two unreached-macro runs, the view checks and the timing and power records of
the ECO'd layout. The ECO script is that of run bc2 (new clock sinks on leaf nets only). It took 100 minutes (5,999 s)
and ended with exit 0.

1 Release 1.0
=============

::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  drc          3 of 3 items passed, 2144 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mullein_hil: 31 passed; not applicable: frozen, levels, faults

The final DEF equals that of layout f4 byte for byte (sha256 ``4db5e237...``), and the figures are those of runs so5 to
so7: setup +0.181 ns, hold +0.042 ns, shift setup +14.099 ns, clock skew 0.261 ns, port register skew 0.186 ns, power
50.54 mW, lines 99.4%, branches 98.4%, mutants 29 of 30 and 18 of 20. Every own check passed (chains 9 x 560, 725, 724
and 155 flops), and all 30 bad inputs were caught.

2 Release 1.1
=============

::

    PASS  lock         1 of 1 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  frozen       7 of 7 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  rtl          7 of 7 items passed, 596 s
    PASS  lvs          11 of 11 items passed, 641 s
    PASS  drc          3 of 3 items passed, 2176 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mullein_hil-bist_compared: 32 passed; not applicable: levels, faults

The ECO'd DEF equals that of run bc2 (sha256 ``23596b48...``), and the committed views/1.1 equal the rebuilt ones. The
figures of both releases in this run are given in the following table.

==================================  ============================  ============================
Figure                              Release 1.0                   Release 1.1
==================================  ============================  ============================
Setup, func and solver_off, slow    +0.181 ns                     +0.181 ns
Setup, shift, slow                  +14.099 ns                    +14.088 ns
Hold, every mode, fast              +0.042 ns                     +0.042 ns
Total negative slack                0                             0
Cells added, moved, removed                                       41, 0, 0
Nets routed again                                                 281 (goal at most 300)
Cell area                           853,982 um2                   854,860 um2
Wire length                         3,466,044 um                  3,471,018 um
Clock skew, slow                    0.261 ns                      0.269 ns
Port register skew, clk, slow       0.186 ns                      0.186 ns
IR drop VDD_AON, VDD_SW, VSS        0.205, 0.350, 0.231%          0.205, 0.350, 0.231%
Power, workload                     50.54 mW                      50.60 mW
DRC, LVS                            0, 11 of 11                   0, 11 of 11
Lines, branches                     99.4%, 98.4%                  99.4%, 98.4%
Mutants (both testbenches)          29 of 30, 18 of 20            29 of 30, 18 of 20
==================================  ============================  ============================

The own checks on the ECO'd layout and netlist passed: floorplan, isolation, power intent, the four-state solver-off and
reset runs, the memory test of all ten macros and the scan flush (chains 560, 560, 561, 561, 562, 560, 560, 560, 560, 731,
724 and 155 flops). The unreached-macro runs passed on the patched RTL (MBIST_STATUS 0x00000b02 with lane 2's bank
unreached, 0x00370f02 with trace buffer 3 unreached) and failed, as they must, on the released RTL (0x00000f02,
0x003f0f02). The LEF check passed 15 of 15 and the models matched flat timing over 204 rows. The timing and power records
of the ECO'd layout were written. All 32 bad inputs of this part were caught (the own checks', the two unreached runs on
the released RTL, the views' and the records').
