==================================================================
Run fault14: scan capture of the register gate enables (stand-ins)
==================================================================

Release 1.4.1 moves the test enable (``SCE``) of the register clock gates from ``test_mode`` to ``scan_en``, so that a
gate follows its functional enable in the capture cycle and scan observes its enable cone and latch (review finding
G3). This record covers the check that measures this effect (``make sim-capture``, ``sim-capture-bad``) and the RTL
patch with its synthesized reference (``make scan-enable-patch``, ``scan-enable-reference``). The layouts of releases
1.4 and 1.4.1 do not exist yet, so every figure below was measured on stand-in netlists, not on a release.

1 Stand-in netlists
===================

Release 1.3's final netlist (layout tp1 of run so12, final DEF sha256 8f392ad2...) stands in for release 1.4, whose RTL
and register gates are the same. The stand-in for release 1.4.1 is that netlist with the ``SCE`` pin of every register
gate moved to the ``scan_en`` net of a flop behind the gate, driven in the gate's own domain (an instance of the DEF's
``solver`` group, or the always-on rest). ``tests/cases/scan_capture/gate_scan_enable.tcl`` makes it, and only those
226 pins change in the text. The edit ignores fanout and timing, and it does not feed the ``test_mode`` distribution
buffers from ``scan_en`` as the layout change will.

The netlist holds 226 register gates (every ``sg13g2_slgcp_1`` but ``u_clk_sw``), four more than release 1.2 had,
because release 1.3 added the hub capture gates. The check counts the gates of the netlist it reads, here 226 gates
and 452 faults.

2 Method
========

The bench (``scripts/scan_capture_tb.sv``) runs the netlist in four states in test mode (``test_mode`` = 1, both
resets released). For each pattern it shifts a random load into all twelve chains with ``scan_en`` = 1, lowers
``scan_en`` with the clocks low, gives one rising edge of ``clk`` and ``aclk`` together, raises ``scan_en`` and shifts
the unload out while the next load goes in. Every load bit, every functional input and the read register of every SRAM
model follow from a hash of the seed and their place, so the set is fixed by the seed and any slice of it can be run
alone. The SRAM read registers are set by the bench before each capture, so every pattern starts from its load alone.

A fault is a stuck-at-0 or stuck-at-1 on the ``GATE`` pin of one register gate. The bench does not compile a netlist
copy for each fault. ``scripts/capture_faults.tcl`` writes one instrumented copy in which each gate's ``GATE`` pin
alone is fed from a selector of its own (``fault_gate[i]``), which passes the enable net or a stuck value. The enable
net is not forced, and its other loads (the scan chain inputs and the valid registers that share it) see the fault-free
value. Three copies of the netlist run side by side: the fault-free one, one with every gate's pin stuck at 0 and one
with every pin stuck at 1. One capture edge lies between load and unload, so a stuck pin can change only the flops of
its own gate, and a difference in a flop's unloaded bit is credited to that flop's gate. A difference in a flop of no
gate fails the check. To show that the grouped run equals the runs of single faults, four gates spread over the sorted
names (indices 28, 84, 141 and 197 of 226) are also run with each fault alone on the first 64 patterns, and each fault
must be first detected in the same pattern as in the grouped run. A fault is detected when an unloaded bit differs from the fault-free unload where both are known. An
unknown bit in any unload fails the check.

Each undetected fault at a gate whose test enable is ``scan_en`` is then proved: a netlist copy with that pin tied is
compared with the untied netlist in functional mode (``scan_en`` and ``test_mode`` held at 0, registers paired by name,
each clock gate read as the enable of its flops, ``tools/pin_equivalence.sh``). Only a proof that ends equivalent makes
a fault redundant, and an undecided proof fails the check. The first detected fault of each polarity is proved as a
control, which must end not equivalent. In the functional proof ``test_mode`` = 0, but in the 1.4.1 stand-in
``test_mode`` reaches only the three reset bypass multiplexers, the clamp enable and ``u_clk_sw``. Capture therefore differs from
functional mode only by the released resets, the open clamps and the running solver clock, which the proof covers
among all register states. This argument was reasoned, not run.

The check expects every register gate on ``scan_en`` (release 1.4.1: at least 95% of the faults that are not proven
redundant detected, and no undetected fault at a gate that is open in capture) or every gate on ``test_mode``
(``CAPTURE_TEST_ENABLE=test_mode``, release 1.4: no fault detected). 1,024 patterns with seed 1 were chosen. In the
run on the 1.4.1 stand-in the latest first detection came at pattern 641, and nine faults were first detected after
pattern 255: the stuck-at-0 faults of eight element table gates, whose enable decodes entry and field (about 1 capture
in 128), and of ``u_solver.u_seq.u_gate_step_input``. With 256 patterns the figure would have been 432 of 444.

3 Results
=========

The runs on the stand-ins are listed below (``make sim-capture-case`` with ``CAPTURE_JOBS=6``).

==================================  ===========  ========  =========  =========  ====================  =======
Netlist                             Gates on     Faults    Detected   Proven     Figure                Verdict
                                                                      redundant
==================================  ===========  ========  =========  =========  ====================  =======
1.4 stand-in (release 1.3 tp1)      test_mode    452       0          none       no detection          PASS
1.4.1 stand-in                      scan_en      452       441        8          441 of 444, 99.3%     PASS
1.4.1 stand-in, one gate left on    225 scan_en  452       439        8          439 of 444, 98.9%     FAIL
``test_mode`` (bad input)
1.4 stand-in, one gate on           225          452       2          none       2 detected            FAIL
``scan_en`` (bad input)             test_mode
==================================  ===========  ========  =========  =========  ====================  =======

No proof runs at a gate that is open in capture, so the runs on ``test_mode`` proved nothing. Every run captured the
1,024 patterns once, with no unknown bit, no difference off the faulted gate and the eight faults alone agreeing with
the grouped run. In the runs on ``scan_en`` both proof controls were found to differ. The full table of the 1.4.1 stand-in is
runs/fault14_table.txt, written by ``scripts/capture_report.tcl``.

The eleven undetected faults of the 1.4.1 stand-in are given below.

=========================================  ========  ================  ==========================================================
Gate                                       Fault     Proof             Reason
=========================================  ========  ================  ==========================================================
``u_hub.u_gate_head``                      SA1       redundant         its flops keep their load multiplexers
``u_ring.u_gate_capture``                  SA1       redundant         its flops keep their load multiplexers
``u_ring.u_gate_collect``                  SA1       redundant         its flops keep their load multiplexers
``u_ring.u_gate_waiting``                  SA1       redundant         its flops keep their load multiplexers
``u_solver.u_seq.u_gate_step_input``       SA1       redundant         its flops keep their load multiplexers on ``start``
``u_regs.u_gate_register``                 SA1       redundant         its flops keep their write decode
``u_regs.u_gate_config``                   SA1       redundant         its flops keep their write decode
``u_solver.u_seq.u_gate_config_command``   SA1       redundant         its flops keep their configuration decode
``u_regs.u_gate_register``                 SA0       not redundant     enable high in 519 captures, but a flop loads only when
                                                                       ``s_axi_awaddr`` equals its register's address
``u_regs.u_gate_config``                   SA0       not redundant     enable high in 249 captures, with the same address decode
``u_solver.u_seq.u_gate_config_command``   SA0       not redundant     enable high in 496 captures, but its flops load only on
                                                                       ``serve``, which also needs ``cfg_busy``, ``cfg_ack``,
                                                                       ``issuing`` and ``bist_block`` low and ``drain`` at 0
=========================================  ========  ================  ==========================================================

The three stuck-at-0 faults are real and missed by the pattern set. A random 16-bit address meets a register address in
about 1 of 65,536 captures, and ``serve`` needs six registers at once. Loads aimed at those decodes would detect them.

On the bad input of release 1.4.1 the figure still passes (98.9%), and the check fails only on its per-gate rules, with
the line below. The figure alone would not have found a gate left on ``test_mode``.

::

    FAIL u_solver.u_tree.u_gate_level_1.u_icg stuck-at-0 undetected (not proved), stuck-at-1 undetected (not proved):
      open in capture (test enable from test_mode)
    gate test enables from scan_en     225 of 226                   every gate                 FAIL
    undetected at open gates           2                            0                          FAIL

4 A forced net against a stuck pin
==================================

The enable net of ``u_solver.u_tree.u_gate_level_1`` (``valid_0``) also feeds ``valid_1`` and the scan input of the
next flop of its chain, and the other two gates below share theirs likewise. In a one-off copy of the bench that forced
the enable net instead of the pin, on the 1.4 stand-in with 16 patterns, every forced net was seen from the first
pattern, as the table below gives. That copy of the bench is not kept.

=====================================================  ================================  ===========================
Gate (enable net)                                      Forced net, bits that differed    Stuck pin, faults detected
=====================================================  ================================  ===========================
``u_solver.u_tree.u_gate_level_1`` (``valid_0``)       10,831                            0
``g_lane[0].u_lane.u_gate_source`` (``read_valid``)    8,455                             0
``g_lane[0].u_lane.u_mult.u_gate_partial``             10,682                            0
(``data_valid``)
=====================================================  ================================  ===========================

5 RTL patch and reference
=========================

``eco/scan_enable.patch`` renames the test input of ``clock_gate`` to ``test_en``, connects it to ``scan_en`` in every
register gate and to ``test_mode`` in ``u_clk_sw``, and carries ``scan_en`` from the top through every unit that holds a
gate. ``trace_buffers`` and ``sram_trace`` keep ``test_mode`` beside it for the assertions of ``sram_trace``. The patch
applies to rtl/ without fuzz, and a copy of rtl/ with the wrapper's ``SCE`` line changed refuses it. Verilator's lint
(``-Wall`` with timescale warnings off, the kit's cell and SRAM models beside) reported no warning in rtl/ or in the
patched copy, in a run by hand.

``make scan-enable-reference`` synthesized the patched copy with ``tools/synth.tcl`` in 7.5 s: 35,606 cells, 6,790 flops,
226 register gates with ``SCE`` from ``scan_en`` and ``u_clk_sw`` from ``test_mode``. Release 1.4's synthesis of rtl/ in
the same tree gives 35,636 cells, as in run so12. The two netlists were proved equal in functional mode, register by
register, by ``tools/pin_equivalence.sh`` (27 s at 4 threads).

6 Run times
===========

With ``CAPTURE_JOBS=6`` (six single-thread simulations, three proofs of 2 threads) the run on the 1.4 stand-in took
71 s, of which 63 s simulation and no proof, and the run on the 1.4.1 stand-in 74 s, of which 57 s simulation and 9 s
for 13 proofs. ``make sim-capture-case`` (the edit and all four runs) with ``scan-enable-patch``,
``scan-enable-patch-bad`` and ``scan-enable-reference`` after it took 5 min 16 s from an empty check folder. The
default of ``CAPTURE_JOBS`` is 4.

7 Not covered
=============

* Neither release's layout was run. The stand-in feeds each ``SCE`` pin straight from a flop's ``scan_en`` net, not
  through the ``test_mode`` buffers that the layout change moves, and its fanout and timing were not looked at.
* The chain check (``scripts/chain_lengths.tcl``) now leaves out flops named ``spare_*``, which release 1.4 places after
  stitching. No netlist with spares has been read yet.
* The simulation has no delays. A race at the capture edge, the hold of the gates' latches against ``scan_en`` and the
  timing of ``scan_en`` itself are not judged here.
* The SRAM read registers are set by the bench, so the macros' own reads in capture are not simulated.
* Only four gates were simulated with each fault alone, on 64 patterns, and all eight of those faults were detected
  there. No undetected fault was run alone.
* The redundancy proofs hold ``test_mode`` at 0, and the proof's rule on pulses at clocks and resets is off
  (tools/README.rst), so such pulses are not judged. That a functional proof also covers capture rests on the
  reasoning of section 2.
* The bad input of release 1.4.1 ties the gate's ``SCE`` to the ``test_mode`` port net, not to a ``test_mode`` buffer of
  its domain.
* ``sim-capture`` and ``sim-capture-bad`` are not part of ``make checks`` or ``checks-bad``, which run on release 1.4's
  netlist.
