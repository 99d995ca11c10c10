=================================================================
Run so16: release 1.4.1 against release 1.4's synthesized netlist
=================================================================

Run so16 is ``make signoff`` on a clean clone of the repository at 8 threads. The build steps (``make eco scan-enable
scan-enable-rtl views``) ran on commit cc9dd9a, and the clone was then brought to commit dde2129 before ``make signoff``
ran. The commits between them change the testbench and its fault entries, the scan capture scripts and their proof
script, a record row and documents, and no input of the layout. Release 1.4's layout is p15b, and release 1.4.1 is its
metal-only change.

1 Cause and fix
===============

In run so15 sign-off's equivalence left release 1.4.1 open at both grades. Its reference was the patched RTL synthesized
again, and that synthesis gave lane 1's multiplier another structure than release 1.4's, which a metal-only change
keeps::

    OPEN  equiv        5 of 6 items passed, 715 s
            error registers: 45 of 6791 registers' next states are undecided: u_solver.g_lane[1].u_lane.u_mult.partial_high[10], ...

The check compares with ``scan_en`` and ``test_mode`` at 0, where every register gate keeps its functional enable before
and after the change, so the patch alters nothing that it compares. Both configurations of release 1.4.1 now take
release 1.4's synthesized netlist as their reference, which release 1.4's own sign-off proves against rtl/, and read the
patched RTL through a design description that make writes beside the patched copy (specification 20.2.3, review
finding E6). The testbench, the RTL check and the mutants therefore run on the patched RTL. The pending row of the
check was removed. The same check in run so16::

    PASS  equiv        6 of 6 items passed, 82 s
            note: compared only with scan_en = 0, test_mode = 0

The change itself is proved by the project in the capture cycle (``make scan-enable-capture-equiv``): release 1.4.1's
final netlist equals the patched RTL with ``test_mode`` at 1 and ``scan_en`` at 0, and release 1.4's final netlist,
whose register gates stand open there, differs from it at the gates' enables, which is the bad input.

2 Rebuild
=========

The clean build came out equal to run so15's and to the development build. The checksums are given in the following
table.

=========================================  ===================  ===================
File                                       run so15             run so16
=========================================  ===================  ===================
release 1.4, eco/6_final.def               08c84a4e9152dd5e...  08c84a4e9152dd5e...
release 1.4.1, scan_enable/6_final.def     05e21eea5545206a...  05e21eea5545206a...
=========================================  ===================  ===================

3 Verdicts
==========

The verdicts are given in the following table. Each whole run took about 35 minutes, 30 of them in DRC.

=====================================  ======================================================================
Configuration                          Verdict
=====================================  ======================================================================
mullein_hil (1.4, 115 MHz)             SIGNOFF PASS: 32 passed; not applicable: frozen, levels
mullein_hil_130 (1.4, 130 MHz)         SIGNOFF PASS: 31 passed; not applicable: frozen, levels, faults
mullein_hil-scan_enable (1.4.1, 115)   SIGNOFF PASS: 32 passed; not applicable: levels, faults
mullein_hil_130-scan_enable (1.4.1)    SIGNOFF PASS: 32 passed; not applicable: levels, faults
=====================================  ======================================================================

Release 1.4.1 passed frozen (11 of 11), goals (13 of 13) and record (17 of 17) at both grades. The mutants of its
configurations are drawn from the patched RTL and passed. Release 1.4 passed the two new faults of the memory test
status (30 of 30 faults at 115 MHz).

4 Own checks
============

``make signoff`` ended with exit 0 (23:35 to 02:18). The project's checks passed on both releases with every bad input
caught, with the figures of run so15 where nothing changed: always-on power with the solver off 4.224 mW at 130 MHz and
3.737 mW at 115 MHz, hub port registers within 0.066 ns of the ``clk`` mean, core reset path slew 0.393 ns, gate ``SCE``
hold +0.932 ns at the fast corner, and the spares record at 193.2 um. The base record compare and the pins record
passed.

The new and changed checks read as follows.

======================================  ===================================================================
Check                                   Result
======================================  ===================================================================
Functional proof, release 1.4.1         proved; swapped gate found
Capture proof, release 1.4.1            proved in 20 s
Capture proof, release 1.4 (bad input)  differs at the register gates' enables (226 points), 22 s
Scan capture, release 1.4               0 of 452 detected, SCAN CAPTURE PASS (11 targets)
Scan capture, release 1.4.1             444 of 444 not proven redundant detected (441 by 1,024 random
                                        patterns, 3 by aimed patterns), 8 proven redundant, SCAN CAPTURE
                                        PASS (15 targets), 96 s
Scan capture bad inputs                 gate left on ``test_mode``, run without aimed patterns, aimed
                                        register on no chain: each fails as it must
Testbench run ``mbist``                 passes on the RTL; the two new faults of the memory test status
                                        fail it (sign-off's faults, 30 of 30)
======================================  ===================================================================

The scan capture run proves each fault that the random patterns miss and that is not redundant once more in the
capture cycle, and loads the proof's witness through the chains as an aimed pattern, so the three stuck-at-0 faults
behind the register port's 16-bit address match and the sequencer's configuration request are now detected::

   faults detected, random patterns   441 of 444 (99.3%)           at least 95%               PASS
   aimed patterns detecting own fault 3 of 3                       all                        PASS
   faults detected, all patterns      444 of 444                   every one not redundant    PASS

5 Two tiles on the ring
=======================

After ``make signoff`` the clone was brought to commit 020bd41, which adds the two-tile read as the last step of
``make signoff`` and keeps the antenna diodes in the hand-off netlist. ``make views`` then wrote the netlist again,
``make two-tile-bad`` caught its three bad inputs, and ``make two-tile`` failed as listed in tb/pending::

   largest model less flat: 203.4 ps (func slow setup tile a ring_in_data[41]), limit 10.0 ps
   misses: path 0, slack 0, model 214, budget 0, limit 60
   TWO TILE FAIL (274 misses in 1040 paths)

Every ring path has positive slack (setup +3.037 ns at the slow corner and hold +0.514 ns at the fast corner, at
130 MHz) and every tile's part fits its budget. The misses come from the ring inputs' pin capacitance:
``ring_in_data[0]`` to ``[47]`` reach their input buffers after up to 1.49 mm of wire, so the models give those pins
0.13 to 0.38 pF. At that load 17 ring outputs break the 0.300 pF limit, 10 ring inputs break their slew limit at the slow
corner, and the models read the driving tile's clock-to-output up to 203.4 ps later than OpenROAD's flat timing. The fix
needs a new layout (integration notes, section 15.1).

6 Release bars
==============

``make release`` then ran on the same build at commit 020bd41 (02:25 to 02:58), with the ``two-tile`` row in tb/pending,
which sign-off does not read. Every configuration passed its release bars.

=====================================  ======================================================================
Configuration                          Release bars
=====================================  ======================================================================
mullein_hil                            SIGNOFF PASS: 32 passed
mullein_hil_130                        SIGNOFF PASS: 31 passed
mullein_hil-scan_enable                SIGNOFF PASS: 32 passed
mullein_hil_130-scan_enable            SIGNOFF PASS: 32 passed
=====================================  ======================================================================

7 Not checked
=============

The pictures (doc/layout.png and runs/so15_spares.png) were drawn from the development build of run so15, whose layouts
equal this run's. The two-tile read with a repeater at each ring input was not timed.
