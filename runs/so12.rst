===================================================
Run so12: signing run of release 1.3 at both grades
===================================================

``make signoff THREADS=8`` ran from a clean clone of commit 373f03d, with ``build/`` a link to an empty folder, in 95
minutes. It rebuilt the tile from the RTL to the ECO'd GDS and the views, and wrote the final DEF of run tp1 again (sha256
8f392ad2...). Sign-off then judged that layout in both configurations, and the project's own checks, the unreached-macro
runs, the timing and power records of both grades and the pins record ran on it.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS mullein_hil: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mullein_hil_130: 31 passed; not applicable: frozen, levels, faults

The 28 faults of the project (three clock gate enables, ten of the trace read path, ten of the hub port, five of the
turnaround) stand in the 115 MHz configuration and were each caught by the testbench. Every own check passed, and each
of its 41 bad inputs was caught. ``make release`` on the same build is run rel7: SIGNOFF PASS at the release bars in both configurations (32 and 31
checks passed, 23 minutes). Its first attempt failed the faults check of the 115 MHz configuration only because the disk
filled while sign-off copied the project for each fault; it passed once old build folders of earlier runs were removed.

2 Figures
=========

The main figures of both configurations are given in the following table (slow corner unless stated; power at the
typical corner).

=====================================  =============  =============
Figure                                 115 MHz        130 MHz
=====================================  =============  =============
worst setup, every mode                +1.431 ns      +0.428 ns
worst hold                             +0.039 ns      +0.039 ns
largest mean clock arrival             2.447 ns       2.447 ns
clock skew                             0.308 ns       0.308 ns
port register skew                     0.170 ns       0.170 ns
workload power                         17.33 mW       19.59 mW
always-on power, solver off            3.80 mW        4.30 mW
same, ring forwarding                  3.83 mW        4.33 mW
static IR drop, worst net              0.139%         
DRC, LVS                               0, 11 of 11    0, 11 of 11
lines, branches                        99.5%, 98.7%   
mutants, all and control               29/30, 17/20   
=====================================  =============  =============

The timing record of the 130 MHz configuration reads the ``clk`` registers at 2.260 to 2.568 ns (always-on) and 2.310 to
2.498 ns (solver), and the ``aclk`` registers at 2.426 to 2.499 ns at the slow corner. The trace buffers' B_BIST_CLK
stands between 0.166 ns before and 0.105 ns after B_CLK, against at least 6.0 ns of slack through B_DOUT.

3 Not checked
=============

The surviving mutants are 16 (the memory test's command port inverted), 90 (the DRAIN case of the memory test's timer),
100 and 109 (as in release 1.2); the locked testbench was not changed. The turnaround assertions run only on the RTL.
