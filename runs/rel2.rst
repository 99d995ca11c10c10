=====================================================
Run rel2: release bars on the build of run so6
=====================================================

``make release`` applied sign-off's release bars to the build of run so6 in the clean clone of commit 1daf1aa, with
nothing rebuilt. It took 10.0 minutes (600 s) and passed with the figures of run rel1::

    SIGNOFF PASS mullein_hil: 31 passed; not applicable: frozen, levels, faults

With the main testbench alone, which a release counts, coverage is 98.9% of lines and 97.8% of branches and the mutants
27 of 30 and 16 of 20, as in run rel1.
