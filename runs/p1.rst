==========================================
Run p1: joined grids and routing capacity
==========================================

Placement of commit 7b873c5 at LANES = 4 had 15,754 tracks of global-route
overflow, most of it vertical over the trace rows (14,045) and on TopMetal1
(7,634) and Metal2 (5,483). The VSS grid of the strip was cut off from the
solver's VSS, and the banks' supply pins reached no strap.

Cause
=====

Each TopMetal1 strap of 10 um took a stack of vias from every Metal1 rail
below it, 20 cuts across. On Metal2 and Metal4 these stacks closed about
20 vertical tracks under each strap, on every row. Metal2 also kept only
35% of its capacity (adjustment 0.65). The two grids leave a gap of 6.3 um
at the fence, and nothing joined their VSS straps across it. A macro grid
for the banks in the switched domain came out empty (PDN-0232), so the
banks had no Metal5 straps.

Fix
===

The rail vias are limited to four cuts across (``-max_columns 4``). The
switched grid has Metal5 straps like the strip's. The banks get their
straps by script after the grid is built: the switched TopMetal1 straps
are drawn down over the banks again, one Metal5 strap is added in each
gap of the grid's straps over a bank, and via arrays join them to the
Metal4 pins and to TopMetal1. Each strip VSS strap that lines up with a
solver VSS strap is joined to it across the fence gap (14 joins). Metal2
and Metal3 keep 70% of their capacity (adjustment 0.3), as the closing
notes give for IHP on the 0.48 / 0.42 um tracks.

The grid check after the floorplan reads as follows::

    [INFO FLW-0962] bank straps: 25 TopMetal1 straps extended, 24 Metal5 straps added, 24960 Via4 and 1518 TopVia1 cuts
    [INFO FLW-0964] VSS joined across the fence edge by 14 TopMetal1 straps
    [INFO PSM-0040] All shapes on net VDD_AON are connected.
    [INFO PSM-0040] All shapes on net VDD_SW are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Results
=======

The figures before and after are given in the following table (slow corner,
ideal clocks, placement parasitics).

==============================  ==========  ==========
Figure                          before      p1
==============================  ==========  ==========
WNS (ns)                        -1.070      -0.969
TNS (ns)                        -9.9        -9.2
Overflow, all layers (tracks)   15,754      3,129
Overflow, TopMetal1             7,634       1,897
Overflow, Metal2                5,483       677
Overflow over the trace rows    14,045      2,946
==============================  ==========  ==========

The remaining overflow sat in the two channels and along the west and east
core edges over the trace rows. The worst path was still the clamp enable
from ``u_regs.iso_en`` to ``scan_out[8]`` through a chain of small buffers.
