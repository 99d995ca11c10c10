==========================================================
Runs l1 to l4: the first layouts of release 1.3 at 130 MHz
==========================================================

Layouts l1 to l4 are the release 1.3 RTL (hub capture and output stages, two-cycle trace reads, turnaround assertions)
built for 130 MHz with the designed clock tree, each by ``make eco`` at 8 threads in about 6 minutes from synthesis (3
minutes from the tree stage). Each was judged by sign-off's slack, clocks, electrical, power and goals checks of both
configurations on the ECO'd layout. In a subset the goals ``bench_step_cycles`` and ``die_area_um2`` have no figure and
are left out of the tables.

1 What changed from layout to layout
====================================

- **l1** (commit ae8561c, the clock tree of run k6). Setup at 130 MHz +0.305 ns and hold +0.043 ns on the first try,
  since the hub input and trace read classes of run base130 were gone. The 192 trace read registers stood 0.4 ns after
  the ``clk`` mean, because the tree stage still held each trace read gate 0.12 ns behind its macro as release 1.2 needed,
  and set the clock skew (0.637 ns). The ECO's clock corrections of release 1.2 each found nothing to correct: the
  solver branch stood 0.037 ns from the always-on mean, no trace read holding buffer existed and no gate was beyond its
  tolerance.
- **l2** (1fdba22, af498ba). The trace read gates join the alignment of every register gate, and the ECO's clock
  corrections retire. Clock skew fell to within the goal, but ``hub_in_data[19]`` missed setup by 0.039 ns: its capture
  flop stood far from the pin behind a ``sg13g2_buf_1`` driving 185 fF (0.90 ns, with 0.59 ns of setup on the slow D
  edge).
- **l3** (44d52ba, the tree of run k7 merged). Setup +0.104 ns, but hold +0.024 ns and port register skew 0.264 ns, both
  at hub capture flops (``capture_data[12]`` hold at the fast corner in ``solver_off``, ``capture_data[11]`` clocked 0.26
  ns after the always-on mean), which still stood where global placement left them.
- **l4** (8fa58af). ``flow/port_registers.tcl`` places every register that a hub pin reads or drives, with the buffers
  and the one gate between them, under its pin before the chains are stitched: 549 cells under 274 pins. Every goal of
  release 1.3 is met on the subset. The clock reached every register about 0.6 ns later than in l3, because the
  always-on registers now spread along the north edge and the tree stage's global route read the always-on branch at
  2.76 ns, so the builder padded the other branches to meet it (the reset synchronizers' clock runs through 11
  ``sg13g2_buf_4``). The insertion is within the goal by 0.1 ns.

2 Figures
=========

The figures of each layout at 130 MHz (configuration ``mullein_hil_130``, slow corner unless stated) are given in the
following table.

======  ==========  =========  =========  ==========  =========  =========
Layout  Setup (ns)  Hold (ns)  Latency    Clock skew  Port skew  Power
                               (ns)       (ns)        (ns)       (mW)
======  ==========  =========  =========  ==========  =========  =========
l1      +0.305      +0.043     2.56 [1]_  0.637       0.19 [1]_  not run
l2      -0.039      +0.037     n/r        n/r         n/r        19.16
l3      +0.104      +0.024     2.512      0.422       0.264      19.15
l4      +0.274      +0.039     2.903      0.292       0.134      19.92
goal    +0.10       +0.03      3.0        0.45        0.25       22.0
======  ==========  =========  =========  ==========  =========  =========

.. [1] Of the base layout of l1, before the ECO.

"n/r" marks a figure that was read but not recorded. At 115 MHz (configuration ``mullein_hil``) layout l1 read setup
+0.997 ns, 17.03 mW and the same clock skew.

3 What was not checked
======================

DRC, LVS, antennas, IR drop, equivalence, the gate-level runs and the faults were not run on l1 to l3. Run l4f is the
whole sign-off at 130 MHz on layout l4 (commit d049603, 62 minutes): every check passed but ``record``, which had no
row for the new configuration yet (SIGNOFF FAIL, 30 passed; frozen, levels and faults not applicable, since the faults
stand in the 115 MHz configuration). It read DRC 0, LVS 11 of 11, IR drop 0.177%, coverage 99.1% of lines and 98.3% of
branches, mutants 29 of 30 and 17 of 20 (survivors 16, 90, 100 and 109), and every goal of release 1.3 met. At 115 MHz
l4 read 17.63 mW, setup +1.277 ns and hold +0.039 ns (subset).
