=================================
Run p2: setup repair at placement
=================================

The worst path of p1 ran from ``u_regs.iso_en`` through the clamp-enable OR
gate to the clamps of ``u_iso`` and ``scan_out[8]`` (-0.969 ns). Its net was
buffered by timing-driven placement into a chain of ``buf_1`` and ``inv_1``
cells, one of which drove 0.186 pF at a slew of 1.19 ns. The next paths were
the trace read data of ``u_trace.g_buffer[3]``, where an ``o21ai_1`` drove a
long wire into the read register (slew 1.31 ns, -0.244 ns).

Cause
=====

The stock flow repairs only slew, capacitance and fanout before the clock
tree. The buffers that timing-driven placement inserts on long nets are
never taken out again.

Fix
===

``flow/place_repair.tcl`` runs ``repair_timing -setup`` on placement
parasitics ahead of detailed placement, then puts new cells inside the
fence into the solver group and joins their supply pins. On p1's placement
it removed 2,018 buffers and inserted 1,443::

    worst slack max -0.562  (before repair, 3_4_place_resized)
    worst slack max  0.366  (after repair)
    worst slack max -0.201  (after detailed placement)

Results
=======

The figures are given in the following table (slow corner, ideal clocks).

==============================  ==========  ==========
Figure                          p1          p2
==============================  ==========  ==========
WNS (ns)                        -0.969      -0.201
TNS (ns)                        -9.2        -0.3
Overflow, all layers (tracks)   3,129       2,090
Overflow, TopMetal1             1,897       1,171
==============================  ==========  ==========

Detailed placement costs 0.57 ns of the repaired slack, mostly on paths
into the trace read registers. The WNS is within 5% of the period.
