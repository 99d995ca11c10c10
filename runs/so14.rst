=====================================================
Run so14: sign-off of releases 1.4 and 1.4.1
=====================================================

Run so14 judges release 1.4's layout p14l (final DEF sha256 4adef42e...) and release 1.4.1's metal-only change on it,
on the development build of commit bc2f0ac, at 8 threads. It holds the whole sign-off of release 1.4 at 130 MHz and at
115 MHz, the whole sign-off of release 1.4.1 at 130 MHz, sign-off subsets of release 1.4.1 (runs se1 and se2), the
project's own checks and scan capture runs of both releases, and the timing records at 130 MHz.

1 Verdicts
==========

The verdicts are given in the following table. Each whole run took about 40 minutes, 39 of them in DRC.

==================================  ==========================================================================
Run                                 Verdict
==================================  ==========================================================================
release 1.4, 130 MHz, whole         SIGNOFF FAIL: 30 passed; record failed (rows of release 1.3: cell area
                                    831,919 against 849,547 um2, excepted endpoints 9,784 against 9,782)
release 1.4, 115 MHz, whole         SIGNOFF FAIL: 30 passed; record failed as above; faults errored, because a
                                    second open-items file (signoff/pending) stood beside tb/pending
release 1.4, 115 MHz, faults        passed, 28 of 28 faults caught, with one open-items file
release 1.4, both grades, record    rows renewed from p14l with --record, then record passed, 16 of 16
release 1.4.1, 130 MHz, subsets     se1: slack, clocks, electrical, power, structure and routing passed;
                                    se2: frozen passed (cells added, removed, moved, resized 0; 4 nets routed
                                    again); equivalence undecided on 45 registers at patience 1 and 4
release 1.4.1, 130 MHz, whole       SIGNOFF FAIL: 30 passed, frozen, goals (13 of 13), DRC
                                    and LVS among them; equivalence open (tb/pending); record
                                    failed for want of rows, which were then written with --record
==================================  ==========================================================================

The failing lines of the whole runs of release 1.4 read::

   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 8.4955e+05, recorded as 8.3192e+05 (within 1.66e+04)
           fail excepted_endpoints: 9782, recorded as 9784 (within 0.02)
   SIGNOFF FAIL mullein_hil_130 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

DRC found no violation and LVS matched 11 of 11 nets and pins at both grades; the static IR drop is 0.157% at 115 MHz
and 0.178% at 130 MHz. Coverage is 99.5% of lines and 98.7% of branches. Mutants: 29 of 30 and 18 of 20 at 115 MHz,
28 of 30 at 130 MHz, where the memory fault testbench that catches mutant 16 does not run; mutant 8, caught in run
so12, survives since the testbench changes of run tb14.

2 Goals
=======

The goals of release 1.4 are release 1.3's, and those of release 1.4.1 are release 1.4's own figures at each grade. The
figures are compared in the following table. Release 1.3's come from run so12.

=========================================  ===========  ==============  ==============  ====================
Figure                                     1.3 (so12)   1.4, 130 MHz    1.4, 115 MHz    1.4.1, 130 MHz
=========================================  ===========  ==============  ==============  ====================
worst setup, every mode, slow              +0.428 ns    +0.325 ns       +1.328 ns       +0.325 ns
worst hold, every mode                     +0.039 ns    +0.064 ns       +0.064 ns       +0.064 ns
largest mean clock arrival, slow           2.447 ns     2.548 ns        2.548 ns        2.548 ns
clock skew                                 0.308 ns     0.262 ns        0.262 ns        0.262 ns
port register skew                         0.170 ns     0.125 ns        0.125 ns        0.125 ns
workload power                             19.59 mW     19.81 mW        17.52 mW        19.81 mW
always-on power, solver off                4.30 mW      4.544 mW        4.020 mW        4.544 mW
=========================================  ===========  ==============  ==============  ====================

Every figure meets its goal but the always-on power with the solver off, which misses 4.5 mW at 130 MHz and 4.0 mW at
115 MHz. Its workload split puts the increase in the clock network on ``VDD_AON`` (3.168 mW against 2.925 in release
1.3, registers 1.371 against 1.370 mW); the tree has 1,744 buffers against 1,698, and the branch that carries the
difference was not isolated in this run.

The spares' cost, from the spares record of p14l, is 900 cells in 90 groups, 14,043.5 um2 (0.42% of the core) and 224
nW of leakage at the typical corner. The farthest standard cell lies 193.8 um from a group of its own domain in the
solver fence, against the derived 200 um, and at most 176 um in the always-on areas.

3 Records
=========

The timing record at 130 MHz on sign-off's parasitics reads the following on release 1.4 (layout p14k, whose timing
equals p14l's) and release 1.4.1.

::

   core reset data path, u_rst_core to u_regs.s_axi_rdata, slew (ns), slow
    paths   pins  max slew   limit  verdict pin
      940   1179     0.393   0.600  within  reset_path_buffer15145/A

   hub port registers, clock arrival from the clk mean of 2.446 ns, slow
   side       regs      min      max  from mean   limit  verdict farthest
   input       128   -0.048    0.047      0.048   0.100  within  u_hub.capture_data[37]$_DFF_PN0_
   output      146   -0.036    0.042      0.042   0.100  within  u_hub.hub_in_ready$_DFF_PN0_

   scan_en to SCE pins, shift at 25 MHz, fast (release 1.4.1)
   pins          check   count  timed     worst negative  limit verdict worst endpoint
   scan flop SE  setup    6790   6790    18.572        0   >= 0 meets   u_trace.g_buffer[4].u_buffer.select_a$_DFF_PN0_/SCE
   scan flop SE  hold     6790   6790     0.483        0   >= 0 meets   u_hub.g_row[5].slot_word[11]$_DFF_PN0_/SCE
   gate SCE      setup     226    226    17.563        0   >= 0 meets   u_trace.u_gate_bypass.u_icg/SCE
   gate SCE      hold      226    226     0.957        0   >= 0 meets   u_solver.g_lane[0].u_lane.u_history.g_entry[2].u_gate_shift.u_icg/SCE

On release 1.4 the 226 register gates' test enables are still on ``test_mode``, so its ``scan_en`` session times the
6,790 scan flops' enables only (hold +0.483 ns at the fast corner, setup +17.011 ns at the slow). Release 1.3's layout
tp1 reads 1.370 ns on the core reset's read data path.

4 Scan capture
==============

The scan capture run (1,024 random patterns, seed 1, one capture edge each) on the final netlists reads as follows.

::

   release 1.4:   0 of 452 faults detected, every gate open in capture             SCAN CAPTURE PASS
   release 1.4.1: faults proven redundant 8 (every stuck-at-1 behind gates whose flops keep their multiplexers)
                  faults detected 441 of 444 (99.3%)                               SCAN CAPTURE PASS
     u_regs.u_gate_config.u_icg stuck-at-0 undetected (not redundant): enable high at 249 captures, where no flop
       behind it takes a new value
     u_regs.u_gate_register.u_icg stuck-at-0 undetected (not redundant): enable high at 519 captures, where no flop
       behind it takes a new value
     u_solver.u_seq.u_gate_config_command.u_icg stuck-at-0 undetected (not redundant): enable high at 496 captures,
       where no flop behind it takes a new value

The three undetected faults need a load that sets the gate's enable and a flop behind it whose input differs from its
output in the same capture; random loads give neither together. The bad inputs (one gate left on ``test_mode`` on
release 1.4.1, one gate moved to ``scan_en`` on release 1.4) failed as they must.

5 Not checked
=============

Release 1.4.1 at 115 MHz was not run, nor ``make signoff`` or ``make release`` from a clean checkout with the four
configurations; the base record is the development build's and was not compared with a clean rebuild.  The layouts of release 1.4 before p14l were judged by subsets only.
