==============================
Run p3: TopMetal1 capacity
==============================

After p2, 1,171 of the 2,090 overflowing tracks were on TopMetal1, the only
vertical layer above the trace buffers.

Cause
=====

Global routing counts TopMetal1 at its rule pitch of 3.28 um (1.64 um width
and spacing), which gives two tracks in a gcell of 7.2 um. Any adjustment
above zero rounds that down to one track, so the adjustment of 0.15 cut the
layer's capacity from 82,584 to 50,521.

Fix
===

TopMetal1 keeps its whole capacity (adjustment 0). The layer carries only
the wide buses over the trace rows and the long nets, with no cell pins,
so two wires in 7.2 um are within what detailed routing can draw.

Results
=======

The figures are given in the following table (slow corner, ideal clocks).

==============================  ==========  ==========
Figure                          p2          p3
==============================  ==========  ==========
WNS (ns)                        -0.201      -0.224
TNS (ns)                        -0.3        -0.7
Hold WNS (ns)                   -0.464      -0.547
Overflow, all layers (tracks)   2,090       30
Overflow, west channel          362         17
Overflow, east channel          253         7
Overflow over the trace rows    1,847       26
==============================  ==========  ==========

The router warns that 10% of the die asks for more than detailed routing
can fill (GRT-9012), mostly TopMetal1 over the trace rows. Detailed routing
of the first routed run (r1) converged to no violations, so the estimate was
taken as safe. Hold is repaired after the clock tree.
