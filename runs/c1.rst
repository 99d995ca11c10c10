==================================
Run c1: clock tree and its repair
==================================

The clock tree stage was added to the flow: the tree is built with leaves of
8 sinks at most and a skew bound of 150 ps, the constraints are read again
with ``clock_tree_built`` set so that port delays count from the mean clock
arrival, and setup and hold are repaired (hold margin 0.1 ns) before the
cells are legalized. The layout flow now reads the flow constraints, in
which ``test_mode`` and ``scan_en`` are free and timed like scan ports, so
that shift paths get hold repair.

Clock and repair buffers belong to no group. Each legalization of the stage
first puts new cells inside the fence into the solver group and moves
always-on clock buffers out of it, then joins every supply pin by script.
After the stage every cell inside the fence was in the group and on VDD_SW,
and every other on VDD_AON (42,563 and 11,123 cells, read from 4_cts.odb).

Results
=======

The tree and repair figures are given in the following table (slow corner
for setup, both corners for hold, placement parasitics).

===================================  ===============
Figure                               c1
===================================  ===============
clk sinks, buffers, levels           6,502, 1,312, 33
clk latency (ns)                     2.58 to 2.66
aclk sinks, buffers                  161, 171
aclk latency (ns)                    2.38 to 2.42
WNS (ns)                             -2.027
WNS of register paths (ns)           +0.209
TNS (ns)                             -18.2
Hold WNS (ns)                        +0.100
Hold buffers                         527
===================================  ===============

Open problem
============

The nine failing endpoints are ``scan_out[0]`` to ``scan_out[8]``, on the
path from ``test_mode`` through the clamp-enable gate and the clamps::

    test_mode (in) input external delay 4.348
    _05228_/X (sg13g2_or2_2)             8.000
    u_iso.g_bit[59].u_clamp/X            8.613
    scan_out[8] (out) output external delay -4.348     slack -2.027

The flow constraints give ``test_mode`` an input delay of 50% of the period
and the scan outputs an output delay of 50%, which leaves nothing for this
feed-through. The path cannot be met by layout. In every sign-off mode
``test_mode`` is held by case analysis, so the path is not timed there.
