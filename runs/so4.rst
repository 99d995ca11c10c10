=====================================================
Run so4: make signoff from a clean checkout (f8ba5fa)
=====================================================

``make signoff`` ran in a fresh clone of commit f8ba5fa with an empty build
folder, at 8 threads: synthesis, floorplan, placement, clock tree, routing,
the ECO and the views (about 3 minutes), then the whole sign-off run and the
project's own checks with their bad inputs. It took 39 minutes and ended
with exit 0.

The layout came out the same as f4: every figure equals run so3, and the
record check, which compares the main figures with runs/signoff.csv,
passed::

    PASS  drc          3 of 3 items passed, 1864 s
    OPEN  goals        0 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN mullein_hil (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

The own checks on its final netlist and layout passed (floorplan 39 of 39,
isolation 17 of 17, power intent 4 of 4, solver-off and reset four-state
runs, memory test, scan flush), and each bad input was caught. The lock was
not compared, because the clone stood apart from the folder of the locked
limits.
