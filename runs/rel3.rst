=====================================================
Run rel3: release bars on the build of run so7
=====================================================

``make release`` applied sign-off's release bars to the build of run so7 in the clean clone of commit 8d07f62, with
nothing rebuilt. It took 9.1 minutes (546 s) and passed with the figures of runs rel1 and rel2::

    SIGNOFF PASS mullein_hil: 31 passed; not applicable: frozen, levels, faults

With the main testbench alone, which a release counts, coverage is 98.9% of lines and 97.8% of branches and the mutants
27 of 30 and 16 of 20.
