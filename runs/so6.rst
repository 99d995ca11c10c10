==========================================================
Run so6: make signoff from a clean checkout (1daf1aa)
==========================================================

``make signoff`` ran again, as in run so5, in a fresh clone of commit 1daf1aa beside the folder of the locked limits, with
an empty build folder and the flow at 8 threads. Since run so5 the commits changed README.md and runs/, and moved the
SPEF reading of the timing and power records into one procedure of the check library. It took 53 minutes (3,178 s) and
ended with exit 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2274 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mullein_hil: 31 passed; not applicable: frozen, levels, faults

The final DEF again equals that of layout f4 byte for byte (sha256 ``4db5e237...``). All 99 figures of the sign-off report
equal those of run so5 but the wall time of one simulation, and the timing and power records are the same line for line,
so the tables of runs so5 and t1 stand for this run. Every own check passed, and all 30 bad inputs were caught.
