=====================================================================
Run fd1: sign-off of the folded design (release 1.1 in the RTL)
=====================================================================

Release 1.1's memory test fix moved from the eco/ patches into rtl/ (the sticky ``compared`` register of each bank and
trace wrapper), the testbench took the locked copy with the unreached-macro runs, and the ECO variant, its configuration
and its make include were removed. The tile was then laid out again from synthesis with the release 1.0 flow at 8 threads
(commit bbcfe06, the views of the new layout committed in a226929) and signed off in the working build, before any clock gate was added.

The first sign-off run ended SIGNOFF FAIL on the record check alone, because the ten ``compared`` registers add 22 timed
paths under the exceptions::

    FAIL  record       15 of 16 items passed, 0 s
            excepted_endpoints: 8658, recorded as 8636 (within 0.02)

The exceptions check was run once more with ``--record`` (commit d596c99 holds the new row), and the whole run repeated on
the same layout::

    PASS  bench        15 of 15 items passed, 35 s
    PASS  slack        60 of 60 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  gatesim      22 of 22 items passed, 348 s
    PASS  power        4 of 4 items passed, 350 s
    PASS  rtl          7 of 7 items passed, 580 s
    PASS  lvs          11 of 11 items passed, 686 s
    PASS  drc          3 of 3 items passed, 2221 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mullein_hil: 31 passed; not applicable: frozen, levels, faults

The own checks (floorplan, isolation, power intent, four-state runs, memory test, scan flush, views, unreached-macro runs)
passed on the same layout, and all 32 bad inputs were caught. The figures differ from those of release 1.1 because the
whole tile was placed and routed again, not changed by an ECO. They are given in the following table.

===============================  ===================  ==================
Figure                           Release 1.1 (so8)    Folded design
===============================  ===================  ==================
Worst setup, every mode          +0.181 ns            +0.136 ns
Worst hold, every mode           +0.042 ns            +0.026 ns
Clock skew, port register skew   0.269, 0.186 ns      0.312, 0.179 ns
Workload power                   50.60 mW             51.36 mW
Logic cells, registers           40,240, 6,655        40,240, 6,654
Static IR drop, worst rail       0.350%               0.379%
Lines, branches                  99.4%, 98.4%         99.4%, 98.4%
Mutants, control mutants         29 of 30, 18 of 20   29 of 30, 18 of 20
Scan chains                      see release 1.1      8 x 561, 556, 728, 727, 155
===============================  ===================  ==================

Release 1.2's setup and hold goals (+0.15 and +0.03 ns) are release 1.1's figures less a margin, and the folded design
alone already misses both by a few tens of picoseconds. The gating layouts are therefore judged against release 1.1 and
need better timing than a plain relayout gives.
