=====================================================
Run so15: clean-checkout sign-off of releases 1.4 and 1.4.1
=====================================================

Run so15 is ``make signoff`` on a clean clone of the repository at 8 threads. The build steps (``make eco scan-enable
scan-enable-reference views``) ran on commit e1e49ac, and the clone was then brought to commit cd682d2, which adds only
the record rows of runs/signoff.csv and run record p15, before ``make signoff`` ran. Release 1.4's layout is p15b, and
release 1.4.1 is its metal-only change. ``make release`` followed on the same build.

1 Rebuild
=========

The clean build came out equal to the development build that the base record, the views and the record rows were
written from. The checksums are given in the following table.

=========================================  ===================  ===================
File                                       development build    clean build
=========================================  ===================  ===================
release 1.4, eco/6_final.def               08c84a4e9152dd5e...  08c84a4e9152dd5e...
release 1.4.1, scan_enable/6_final.def     05e21eea5545206a...  05e21eea5545206a...
=========================================  ===================  ===================

``make scan-enable`` compared the rebuilt release 1.4 with the committed base record before the change::

    BASE RECORD PASS (6 targets)

2 Verdicts
==========

The verdicts are given in the following table. Each whole run took about 30 minutes, 28 of them in DRC.

=====================================  ======================================================================
Configuration                          Verdict
=====================================  ======================================================================
mullein_hil (1.4, 115 MHz)             SIGNOFF PASS: 32 passed; not applicable: frozen, levels
mullein_hil_130 (1.4, 130 MHz)         SIGNOFF PASS: 31 passed; not applicable: frozen, levels, faults
mullein_hil-scan_enable (1.4.1, 115)   SIGNOFF OPEN: 31 passed; open: equiv; not applicable: levels, faults
mullein_hil_130-scan_enable (1.4.1)    SIGNOFF OPEN: 31 passed; open: equiv; not applicable: levels, faults
=====================================  ======================================================================

Both configurations of release 1.4.1 passed frozen (11 of 11), goals (13 of 13) and record (17 of 17). Their open item
reads::

    OPEN  equiv        5 of 6 items passed, 715 s
            error registers: 45 of 6791 registers' next states are undecided: u_solver.g_lane[1].u_lane.u_mult.partial_high[10], ...

The project's stand-in proof of the same netlist against the patched RTL (``make scan-enable-equiv``) ended as proved
(exit 0) in the same run, and its copy with one swapped gate failed as it must.

DRC found no violation and LVS matched 11 of 11 nets and pins in all four runs. The static IR drop is 0.172% at 115 MHz
and 0.194% at 130 MHz. Coverage is 99.5% of lines and 98.7% of branches (99.1% and 98.3% by the design's own bench).
Mutants: 30 of 30 and 18 of 20 at 115 MHz, 29 of 30 and 18 of 20 at 130 MHz, where the memory fault testbench that
catches mutant 16 does not run. Sign-off set mutants 8, 28 and 31 of the draw over all modules and 94 of the control
draw aside by rule. Mutants 100 and 109 survive and are proved to change no result (run record tb14).

3 Goals
=======

The goals of release 1.4 are release 1.3's, and those of release 1.4.1 are release 1.4's own figures at each grade,
given in parentheses. The figures are compared in the following table.

======================================  =========  =========  =========  ===================  ===================
Figure                                  goal       1.4, 130   1.4, 115   1.4.1, 130           1.4.1, 115
======================================  =========  =========  =========  ===================  ===================
worst setup, every mode, slow           +0.10 ns   +0.101     +1.104     +0.101 (+0.091)      +1.104 (+1.094)
worst hold, every mode                  +0.03 ns   +0.055     +0.055     +0.055 (+0.044)      +0.055 (+0.044)
largest mean clock arrival, slow        3.0 ns     2.603      2.603      2.603 (2.604)        2.603 (2.604)
clock skew                              0.45 ns    0.348      0.348      0.348 (0.348)        0.348 (0.348)
port register skew                      0.25 ns    0.238      0.238      0.238 (0.238)        0.238 (0.238)
workload power                          22.0 mW    19.73      17.45      19.73 (19.74)        17.45 (17.46)
always-on power, solver off             4.5 mW     4.224      3.737      4.224             3.737
cells added, removed, moved, resized    0                                0, 0, 0, 0           0, 0, 0, 0
nets routed again                       4                                4                    4
======================================  =========  =========  =========  ===================  ===================

The always-on goal at 115 MHz is 4.0 mW.

4 Records
=========

The power and timing records ran on sign-off's parasitics of each configuration. The always-on power with the solver
off reads 4.224 mW at 130 MHz and 3.737 mW at 115 MHz on both releases. The timing record reads the following on
release 1.4.1 at 130 MHz, and the same on release 1.4 apart from the gate rows.

::

   core reset data path, u_rst_core to u_regs.s_axi_rdata, slew (ns), slow
    paths   pins  max slew   limit  verdict pin
      878   1163     0.393   0.600  within  _04893_/C

   hub port registers, clock arrival from the clk mean of 2.603 ns, slow
   input       128   -0.041    0.031      0.041   0.100  within  u_hub.capture_data[54]$_DFF_PN0_
   output      146   -0.053    0.041      0.053   0.100  within  u_hub.hub_out_data[91]$_DFF_PN0_

   scan_en to SCE pins, shift at 25 MHz, fast (release 1.4.1)
   scan flop SE  setup    6790   6790    18.541        0   >= 0 meets   u_hub.head_data[17]$_DFFE_PN0P_/SCE
   scan flop SE  hold     6790   6790     0.477        0   >= 0 meets   u_solver.g_lane[0]...beta[4]$_DFF_PN0_/SCE
   gate SCE      setup     226    226    17.624        0   >= 0 meets   u_trace.u_gate_bypass.u_icg/SCE
   gate SCE      hold      226    226     0.932        0   >= 0 meets   u_solver.g_lane[0]...u_gate_beta.u_icg/SCE

At the fast corner the hub port registers lie within 0.066 ns of the mean. The spares record reads 193.2 um in the
solver fence against 200 um, 900 cells, 14,043.5 um2 and 224.39 nW. The pins record against views/1.3 and the base
record check passed, and every bad input of the records and own checks failed as it must.

5 Scan capture
==============

The scan capture run (1,024 random patterns, seed 1, one capture edge each) reads as in run so14 on the final netlists
of p15b::

   release 1.4:   faults detected 0 of 452                                     SCAN CAPTURE PASS (11 targets)
   release 1.4.1: faults proven redundant 8, faults detected 441 of 444 (99.3%)  SCAN CAPTURE PASS (13 targets)

The same three stuck-at-0 faults stay undetected (``u_regs.u_gate_config``, ``u_regs.u_gate_register`` and
``u_solver.u_seq.u_gate_config_command``), and both bad inputs failed as they must.

6 Release bars
==============

``make release`` on the same build read the following. It stopped at the first configuration that failed, so the last
one was run on its own with the same command line.

=====================================  ======================================================================
Configuration                          Release bars
=====================================  ======================================================================
mullein_hil                            SIGNOFF PASS: 32 passed
mullein_hil_130                        SIGNOFF PASS: 31 passed
mullein_hil-scan_enable                SIGNOFF FAIL: 31 passed; failed: equiv (nothing may be open)
mullein_hil_130-scan_enable            SIGNOFF FAIL: 31 passed; failed: equiv (nothing may be open)
=====================================  ======================================================================


7 Not checked
=============

Release 1.4.1's ``equiv`` is open in sign-off and is covered only by the project's functional-mode proof. The pictures
(doc/layout.png and runs/so15_spares.png) were drawn from the development build, whose layouts equal the clean build's.
