=====================================
Run so3: whole sign-off of layout f4
=====================================

The whole sign-off ran on layout f4 (commit 2e2c100: the RTL frozen at
3c7b299, the layout flow with the trace-row buffers of the ECO) with the
configuration of commit f7a6eb1, in all three modes at the slow, typical
and fast corners. It recorded its main figures in runs/signoff.csv.

The verdict is SIGNOFF OPEN: 28 checks pass, four have nothing to judge, and
the one open item is the locked step goal::

    OPEN  goals        0 of 1 items passed
          fail bench_step_cycles: 156 (at most 113) [open: the locked bound of 113 cycles is the six-lane figure ...]
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF OPEN mullein_hil (not signed off): 28 passed; open: goals

The main figures are given in the following table, beside run so1 on r4.

==============================  ==============  ==============
Figure                          so1 (r4)        so3 (f4)
==============================  ==============  ==============
Setup slack, worst (ns)         +0.043          +0.181
Hold slack, worst (ns)          +0.051          +0.042
Electrical                      FAIL (5 pins)   PASS
Clock skew / port skew (ns)     0.288 / 0.198   0.261 / 0.186
Static drop VDD_AON / VDD_SW    0.20% / 0.38%   0.20% / 0.35%
Static drop VSS                 0.26%           0.23%
Power on the workload (mW)      54.3            50.4
Logic cells / placed cells      40,108 / 56,378 40,169 / 54,187
Utilization                     60.0%           56.0%
DRC violations / LVS            0 / pass        0 / pass
Mutants (all / control)         25 / 16         27 / 16
Coverage, lines / branches      98.9% / 97.8%   98.9% / 97.8%
==============================  ==============  ==============

Not judged by this run: the density rules of the DRC deck (the deck's note),
the inside of the SRAMs (the kit's black boxes in LVS), and 467 of 22,425
compare points of the RTL comparison, which rest on 20,000 random cycles
(the products of the history multipliers); the equivalence proof of the
placed netlist with the RTL in CI is complete.
