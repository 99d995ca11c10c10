==============================
Run r1: first detailed route
==============================

The first routed run started from c1. Global routing ended with 449 tracks
of overflow, in the two channels and along the north edge, and detailed
routing converged to no violations in 2.5 minutes. Antenna repair then
found 213 nets over the ratio, inserted 216 jumpers and 34 diodes, and the
router ran again. That second run ended with 25,791 markers::

    Violations left: 24960 Minimum Cut on Via4, 831 Minimum Cut on TopVia1.

Cause
=====

All markers were on the vias that join the bank straps. They were single
cuts, and wide metal on Metal4 and Metal5 (1.4 um and more) needs two cuts
in each via (MINIMUMCUT 2 WIDTH 1.4). The first routing pass had not
reported them.

Fix
===

The bank straps now use one via array at each crossing, built from the
technology's via rules (Via4 cuts of 0.19 um at 0.48 um pitch, TopVia1
cuts of 0.42 um at 0.84 um pitch), so every via has at least two cuts.

The run was not taken further: the clock tree of the next placement (c2)
missed on aclk, and the routed run r3 was made from c3 instead.
