=====================================================
Run rel1: release bars on the build of run so5
=====================================================

``make release`` applied sign-off's release bars to the build that run so5 left in the clean clone of commit b0252d9:
the same layout, views and netlists, with nothing rebuilt. It took 9.8 minutes (589 s) and passed::

    PASS  rebuilt      7 of 7 items passed, 9 s
    PASS  mutants      2 of 2 items passed, 391 s
    PASS  drc          3 of 3 items passed, 584 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mullein_hil: 31 passed; not applicable: frozen, levels, faults

A release counts the main testbench alone. Its figures are given in the following table beside those of run so5, which
also counts the second testbench with the memory faults.

==================  ===================  ===================  =========
Figure              so5 (both benches)   rel1 (main bench)    Bar
==================  ===================  ===================  =========
Lines covered       99.4%                98.9%                90%
Branches covered    98.4%                97.8%                90%
Mutants, all        29 of 30             27 of 30             26
Mutants, control    18 of 20             16 of 20             14
==================  ===================  ===================  =========

At a release the kit's extra DRC rules are not run on a block of over 10,000 cells, which is why DRC took 10 minutes here
and 38 in run so5, where they ran and passed. Every other check and figure equals run so5.

An earlier release run (rel0) on layout f4 with the new limits, before any change of this release, passed the same bars in
7.4 minutes and showed that the layout needed no change.
