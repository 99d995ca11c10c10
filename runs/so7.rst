==========================================================
Run so7: make signoff from a clean checkout (8d07f62)
==========================================================

``make signoff`` ran again, as in runs so5 and so6, in a fresh clone of commit 8d07f62 beside the folder of the locked
limits, with an empty build folder and the flow at 8 threads. Since run so6 the model writer and the model comparison of
the views share one corner session (``flow/views_session.tcl``). It took 49 minutes (2,925 s) and ended with exit 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 9 s
    PASS  drc          3 of 3 items passed, 2016 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mullein_hil: 31 passed; not applicable: frozen, levels, faults

The final DEF again equals that of layout f4 byte for byte (sha256 ``4db5e237...``). All 99 figures of the sign-off report
equal those of run so6 but the wall time of one simulation, the committed views equal the rebuilt ones, and the timing and
power records are the same line for line, so the tables of runs so5 and t1 stand for this run. Every own check passed, and
all 30 bad inputs were caught.
