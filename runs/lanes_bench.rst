==============================================
Run lanes-bench: the testbench at every LANES
==============================================

The whole testbench ran at LANES = 4, 5, 6, 7 and 8, each in a copy of the
checkout in which only ``DEFAULT_LANES`` of the solver package was changed.
The RTL of the checkout was not touched. Each copy ran the design and
testbench checks of sign-off at 4 threads::

    sed -i 's/DEFAULT_LANES = 4;/DEFAULT_LANES = 7;/' rtl/mullein_pkg.sv
    signoff run signoff/mullein_hil.toml --only design,bench -j 4 --out build/h2/final/L7/bench

Cause
=====

Before the change, the runs ``reset_core`` and ``reset_axi`` stopped on their
watchdogs at LANES = 7, and every other run passed at every LANES::

    fail run/test=reset_core: BENCH FAIL test=reset_core seed=1 errors=1, after:
      ERROR 1739204 ns clk 200000: watchdog expired after 200000 clk cycles

Every watchdog was a fixed number of ``clk`` cycles chosen at four lanes,
where ``reset_core`` already took 183,189 of its 200,000 cycles. Those runs
are paced by configuration loads rather than by steps, and at seven lanes a
load writes 28 bank words a row (K = 4) instead of 24. Register port
transfers, the idle wait and the step waits held fixed limits as well.

Fix
===

Each run now sets its watchdog from its own work: whole configuration loads
or read-backs, each 2 (24 LANES K + 132) register accesses at 24 ``clk``
cycles (about 18 measured), steps at the bound 24 K + 17, and the rest of its
traffic and waits. The memory test runs add ten passes of March C- over each
port. A register port transfer waits at most 4 (24 K + 17) ``aclk`` cycles,
the idle wait reads STATUS for two step bounds, a wait for n steps allows
(n + 6) (24 K + 17) cycles, and the input gaps of ``backpressure`` reach one
step bound. Each run prints the cycles it took against its budget.

Results
=======

The step cycles that the workload run measured (``FIGURE step_cycles``),
against the step period and the bound, are given in the following table with
the verdicts and times of run lanes-bench. The check time includes the
build of the bench, the next column adds up the eleven runs alone, and the
last column gives the run that used the largest share of its watchdog
budget.

=====  =  =========  ===========  =========  ========  ===========  ==========  ===============
LANES  K  24 K + 12  step_cycles  24 K + 17  Runs      Check time   Runs alone  Most of budget
=====  =  =========  ===========  =========  ========  ===========  ==========  ===============
4      6  156        156          161        11 of 11  13 s         4.80 s      workload, 74.0%
5      5  132        132          137        11 of 11  13 s         4.66 s      workload, 73.5%
6      4  108        108          113        11 of 11  13 s         4.38 s      workload, 73.0%
7      4  108        108          113        11 of 11  13 s         4.81 s      workload, 72.7%
8      3  84         84           89         11 of 11  13 s         4.81 s      workload, 72.4%
=====  =  =========  ===========  =========  ========  ===========  ==========  ===============

Every run passed at every LANES. The two runs that failed before are given in
the following table, at LANES = 7.

==============  ================================  ================================
Run             Before                            After
==============  ================================  ================================
``reset_core``  FAIL, watchdog at 200,000 cycles  PASS, 205,128 of 286,664 cycles
``reset_axi``   FAIL, watchdog at 200,000 cycles  PASS, 201,810 of 287,704 cycles
==============  ================================  ================================

The runs in this record already hold the ring and power cases of run b1.

Not checked
===========

Coverage and mutants were judged at four lanes only (run b1), and no
gate-level run was made at another LANES. The offsets of the coupled words in
``ring`` stay at -100 to +80 cycles at every LANES. At eight lanes (84-cycle
step) an offset below -82 cycles sends the word at once, so the run there
covers -82 to +80 cycles.
