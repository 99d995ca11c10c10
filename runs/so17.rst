===============================================
Run so17: release 1.4.2 signed off at 115 MHz
===============================================

Run so17 is the sign-off of release 1.4.2, the reset change of specification section 20.4 on release 1.4.1's routed
tile, on the development build at 8 threads. The layout steps ran on commit 327bc0d (``make reset-tree``, final DEF
sha256 4454ff7a...), the views on the same build, and both sign-off runs on commit ac0d4b5 with ``--record``, which
wrote their figures to runs/signoff.csv. The project's own checks of release 1.4.2 ran on the same build. The stage
rerun at commit 61955f2, whose script change only shares code, gave the same final DEF and netlist, and a GDS equal
but for its date stamps. It is not a
``make signoff`` on a clean clone.

1 Verdicts
==========

Each whole run took about 40 minutes, 36 of them in DRC. The verdicts are given in the following table.

=====================================  ======================================================================
Configuration                          Verdict
=====================================  ======================================================================
mullein_hil-reset_tree (115 MHz)       SIGNOFF PASS: 31 passed; not applicable: levels, faults, record
mullein_hil_130-reset_tree (130 MHz)   SIGNOFF PASS: 31 passed; not applicable: levels, faults, record
=====================================  ======================================================================

The record check is not applicable in a run with ``--record``. The lines of the 130 MHz run read::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed, 2165 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=19.76 period_ns=7.692 setup_slack_ns=0.15394 hold_slack_ns=0.030805 ...
    SIGNOFF PASS mullein_hil_130-reset_tree: 31 passed; not applicable: levels, faults, record

A first 130 MHz subset run of the ECO's fourth and fifth runs read setup -0.157 and -0.077 ns on the path from
``iso_en`` to the hub's head register, because the tap on the ``aclk`` trunk, rerouted, delayed the ``aclk`` tree
(run record rs1). Release 1.4.2 leaves that trunk alone, and the path has +0.154 ns, 53 ps more than in release 1.4.1.

2 Figures
=========

The main figures of both grades are given in the following table with release 1.4.1's (run so16).

==================================  ==============  ==============  ==============  ==============
Figure                              1.4.1, 115 MHz  1.4.2, 115 MHz  1.4.1, 130 MHz  1.4.2, 130 MHz
==================================  ==============  ==============  ==============  ==============
setup slack (ns)                    +1.104          +1.157          +0.101          +0.154
hold slack (ns)                     +0.055          +0.031          +0.055          +0.031
largest mean clock arrival (ns)     2.603           2.608           2.603           2.608
clock skew, every register (ns)     0.348           1.788           0.348           1.788
port register skew (ns)             0.238           0.242           0.238           0.242
workload power (mW)                 17.45           17.48           19.73           19.76
IR drop                             0.172%          0.171%          0.194%          0.193%
always-on power, solver off (mW)    3.737           3.757           4.224           4.246
==================================  ==============  ==============  ==============  ==============

The clock skew rises because the solver reset's synchronizer is clocked 1.7 ns and the core reset's second stage
0.6 ns ahead of their leaves, and sign-off counts every register. Hold fell to +0.031 ns at the fast corner. The ECO
added 348 cells (278 hold cells for removal, 54 repeaters, 7 scan delay cells, the branch buffers and taps), removed 18
emptied buffers, moved 5 and resized 36.

3 Own checks
============

The project's checks of release 1.4.2 ran as ``make signoff`` runs them, and each passed with every bad input caught:
the checks on the final layout and netlist (floorplan, isolation, spares, scan chains, with the spares' leaf limit of
7), the scan capture run (441 of 444 by random patterns, 444 of 444 with the three aimed patterns, 8 proven redundant),
the proofs of the final netlist against the patched RTL in the functional mode and in capture (release 1.4's netlist
differing in capture as it must), the timing and power records at both grades, the pins record and the views checks.
The reset assertion check passed at 115 MHz and failed at 130 MHz (run record rs1), and its three bad inputs, release
1.4.1's layout among them, failed as they must. ``make two-tile`` failed on release 1.4.2's views as listed in
tb/pending::

    largest model less flat: 182.8 ps (func slow setup tile a ring_in_data[29]), limit 10.0 ps
    misses: path 0, slack 0, model 246, budget 0, limit 58
    TWO TILE FAIL (304 misses in 1040 paths)

4 Release bars
==============

``make release`` on the same build at commit 9607ffb ran both configurations with ``--release``. Each ended with
SIGNOFF PASS, 32 passed, with the record check comparing the figures of the runs above::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mullein_hil-reset_tree: 32 passed; not applicable: levels, faults
    SIGNOFF PASS mullein_hil_130-reset_tree: 32 passed; not applicable: levels, faults

5 Not run
=========

``make signoff`` on a clean clone was not run for release 1.4.2, so its chain from the checkout (release 1.4, the
base record's compare, release 1.4.1 and the reset change) was last run whole in run so16 up to release 1.4.1. The
sign-off runs of releases 1.4 and 1.4.1 were not repeated.
