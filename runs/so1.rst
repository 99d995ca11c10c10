==================================
Run so1: first whole sign-off (r4)
==================================

The whole sign-off ran on layout r4 (commit 13f39ad, saved as it was routed)
with the configuration of commit ce87003, in all three modes at the slow,
typical and fast corners. It took 32 minutes, of which DRC took 31.

Results
=======

Layout, decks and power passed, as the following table gives.

==========================  ========  ==============================================
Check                       Verdict   Figure
==========================  ========  ==============================================
drc                         PASS      0 violations (kit deck, density not checked)
lvs                         PASS      11 of 11 (SRAMs as the kit's black boxes)
routing, antenna            PASS      0 router violations, 0 antenna violations
grid, ir                    PASS      worst static drop 0.38% (VDD_SW), limit 1.6%
power                       PASS      54.29 mW on the workload run
slack                       PASS      setup +0.043 ns, hold +0.051 ns
clocks                      PASS      skew 0.288 ns, port skew 0.198 ns
bench, coverage, equiv      PASS      lines 98.9%, branches 97.8%
structure                   FAIL      12 unread input bits not listed
crossings                   FAIL      pending row for the reset bypass no longer fails
electrical                  FAIL      1 slew, 3 capacitance, 1 fanout pin
sdc                         FAIL      no port entry for the scan ports in func
gatesim, rtl                FAIL      layout older than the ring fix of 9f1e825
mutants                     FAIL      25 of 30 (bar 26)
record                      ERROR     no runs/signoff.csv yet
==========================  ========  ==============================================

Lines from the report::

    FAIL  electrical   13 of 28 items passed
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew22001/X 12 (at most 8)
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer21465/X 304.4 fF (at most 300)
    FAIL  sdc          26 of 30 items passed
          fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
    PASS  drc          3 of 3 items passed, 1927 s

Fixes that followed
===================

The scan ports got a port entry for func and solver_off (half a period, as in
shift), the unread tag and write-data bits an allow entry with their reason,
and the crossing pending row was removed (commits 81cc48b and 9d398fe).
Electrical was closed by repair after global routing and the ECO of run e1.
Mutants rose to 27 of 30 with the trace bypass and configuration abort tests.
The gate-level and RTL comparisons wait for a layout of the current RTL,
which run e1 is.
