==========================================================
Run so18: make signoff of release 1.4.2 on a clean clone
==========================================================

Run so18 is ``make signoff THREADS=8`` on a clean clone of commit 9b73b2e, with ``build/`` a link to an empty folder,
from 20:31 to 22:34 UTC. It rebuilt release 1.4's layout and ECO (final DEF sha256 08c84a4e...), release 1.4.1's
metal-only change (05e21eea...) and release 1.4.2's reset change (f308ec29...), each equal to the development build's
(runs so16 and rs2), then release 1.4.2's RTL copy and its synthesized netlist, the views, both whole sign-off runs
and the project's own checks. A first start of the same run at commit 53ca84b was stopped during its layout steps,
because a sign-off subset run on the development build had shown that the record check would fail: the figures of
release 1.4.2 in runs/signoff.csv were still those of its first layout, and ``excepted_endpoints`` had fallen from 9,784
to 9,532, 2.6%. Commit 9b73b2e records the new figures (``signoff run ... --record`` of every group but DRC on the
development build, 30 checks passed at each grade).

1 Verdicts
==========

The verdicts of the two sign-off runs are given in the following table.

=====================================  ======================================================================
Configuration                          Verdict
=====================================  ======================================================================
mullein_hil-reset_tree (115 MHz)       SIGNOFF PASS: 32 passed; not applicable: levels, faults
mullein_hil_130-reset_tree (130 MHz)   SIGNOFF PASS: 32 passed; not applicable: levels, faults
=====================================  ======================================================================

The lines of the 115 MHz run read::

    PASS  equiv        6 of 6 items passed, 153 s
    PASS  frozen       4 of 4 items passed, 239 s
    PASS  mutants      2 of 2 items passed, 412 s
    PASS  lvs          11 of 11 items passed, 715 s
    PASS  drc          3 of 3 items passed, 2495 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mullein_hil-reset_tree: 32 passed; not applicable: levels, faults

The 130 MHz run read the same groups, with ``drc`` in 2227 s, ``goals`` 8 of 8 and ``record`` 17 of 17::

    figures: ... power_mw=19.777 period_ns=7.692 setup_slack_ns=0.27706 hold_slack_ns=0.094986 ...
    SIGNOFF PASS mullein_hil_130-reset_tree: 32 passed; not applicable: levels, faults

2 Figures
=========

The main figures of both grades are given in the following table with those of the first release 1.4.2 (run so17).

==================================  ==============  ==============  ==============  ==============
Figure                              first 1.4.2,    1.4.2,          first 1.4.2,    1.4.2,
                                    115 MHz         115 MHz         130 MHz         130 MHz
==================================  ==============  ==============  ==============  ==============
setup slack (ns)                    +1.157          +1.278          +0.154          +0.277
hold slack (ns)                     +0.031          +0.095          +0.031          +0.095
largest mean clock arrival (ns)     2.608           2.607           2.608           2.607
clock skew, every register (ns)     1.788           0.348           1.788           0.348
port register skew (ns)             0.242           0.240           0.242           0.240
workload power (mW)                 17.48           17.50           19.76           19.78
IR drop                             0.171%          0.171%          0.193%          0.194%
always-on power, solver off (mW)    3.757           3.764           4.246           4.254
mutants caught (all, control)       28/30, 18/20    28/30, 18/20    29/30, 18/20    28/30, 18/20
==================================  ==============  ==============  ==============  ==============

The ECO added 551 cells (the AND gates and tie cells of the core reset patch, repeaters and hold cells), removed 27,
moved 29 and resized 66. Release 1.4.2's RTL synthesizes to 35,797 cells against release 1.4's 35,626, and the final
netlist is proved equal to that synthesis (sign-off's equiv) and to the RTL copy (sign-off's rtl, 442 of 22,863 compare
points by 20,000 random cycles). The surviving mutants at both grades are 8 and 16 of the draw and 100 and 109 of its
control part. Mutant 8 was caught at 130 MHz in run so17 and is not now.

3 Own checks
============

``make signoff`` stopped at 22:34 on the bad input of the capture proof, after every earlier step had passed::

    equivalence: the points that differ do not match u_icg

Against release 1.4.2's RTL copy, release 1.4's netlist differs at the core reset's registers as well as at the
register gates, and the proof's diagnosis names only four of the 684 points that differ, none of them a register gate
(tools/README.rst, section 5). Commit 82adcfc takes release 1.4.1's copy for that bad input,
as runs so16 and so17 did. The rest of the recipe then ran on the same build at that commit, from 22:40 to 23:07, with
the commands that ``make signoff`` gives them.

Every own check passed with its bad inputs caught, but the two listed misses:

* the checks of release 1.4's and release 1.4.2's layouts and netlists (floorplan, isolation, spares, power intent,
  four-state runs, memory test, scan flush), with the spares' leaf limit of 7 for release 1.4.2;
* the scan capture runs of both (release 1.4.2: 441 of 444 faults by random patterns, 444 of 444 with three aimed
  patterns, 8 proven redundant), and the views checks;
* the core reset patch and its changed copy, and the ``reset_edge`` run on release 1.4.2's copy (``BENCH PASS``) and on
  release 1.4.1's (``BENCH FAIL``);
* the proofs of the final netlist against release 1.4.2's RTL copy in the functional mode and in capture, each with its
  bad input (the swapped gate found; release 1.4's netlist differing at the register gates against release 1.4.1's
  copy, after the fix);
* the unreached macro runs, the timing and power records at both grades (always-on power with the solver off 3.764 mW
  at 115 MHz and 4.254 mW at 130 MHz), the pins record and the base record.

The reset assertion check gave the figures of run rs2, passing at 115 MHz and failing at 130 MHz::

    FAIL: 6 negative slacks
      core_rst_n max other clock: -0.150 ns at u_regs.s_axi_rdata[5]$_DFFE_PN0P_/D
      core_rst_n max other reset: -0.348 ns at u_solver.u_seq.next_address[7]$_DFFE_PN0P_/D
      core_rst_n max port: -0.631 ns at hub_out_valid
      axi_rst_n max other clock: -0.714 ns at u_solver.u_seq.coupling_u4[1]$_DFFE_PP_/D
      solver_rst_n max other clock: -0.666 ns at u_regs.s_axi_rdata[5]$_DFFE_PN0P_/D
      solver_rst_n max other reset: -0.094 ns at u_ring.collect1[10]$_DFFE_PN0P_/D

``make two-tile`` failed on release 1.4.2's views as listed in tb/pending::

    largest model less flat: 182.6 ps (func slow setup tile a ring_in_data[29]), limit 10.0 ps
    misses: path 0, slack 0, model 236, budget 0, limit 58
    TWO TILE FAIL (294 misses in 1040 paths)

4 Open
======

Release 1.4.2 is not signed off at either grade: the two-tile read fails at both, and the reset assertion check at 130
MHz. ``make release`` was not run for this layout, and no uninterrupted ``make signoff`` of the landing commit was run.
