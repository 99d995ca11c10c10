=========================================================
Run tb14: surviving mutants of release 1.3
=========================================================

The signing run of release 1.3 (run so12) left four mutants of sign-off's draw alive, 16 of the draw over all modules
and 90, 100 and 109 of the control draw. The locked testbench of that release was free again, the RTL was not changed,
and each mutant got a check that catches it or a proof that it changes no result. The reasoning for each mutant is in
the specification, section 17.4. This record gives what was run and what it showed. Folders are under build/.

1 Cause and fix
===============

Mutant 16 inverts ``command_port`` of the memory test controller, so phase A of a trace test runs on port B and phase B
on port A. Every port is still tested in full, so MBIST_STATUS is the same for a sound and for a faulty macro, and the
stuck bits of the memory fault testbench read the same way. The fault testbench now binds a port order check into the
trace macro models beside its pin check. It counts the phases from the bench's last start of a test and fails a run at
any test access on the wrong port. Under the mutant the first write of phase A goes to port B::

    ERROR 22936 ns: test write of address 0 on port B in trace phase 1 after 0 writes, expected port A in
          mullein_hil_fault_tb.dut.u_trace.g_buffer[0].u_buffer.u_mem.i_SRAM_2P_behavioral_bm_bist.u_port

Mutant 90 lets ``timer`` take the drain count in every state but TRAIL, so a test no longer starts with the timer at 0.
Its length then depends on the refused requests before it, one cycle short after an even number and one cycle long after
an odd number. The short end cannot be seen at the register port, whose reads sample at ``aclk`` edges only. Run
``mbist`` now reads MBIST_STATUS at a chosen ``aclk`` edge next to the stated end of three tests (interface, section 2),
each read placed with its own AR handshake: busy at the edge before the end and done at the edge after it, one of the
two on the edge next to the end. The test of both kinds follows a bank test refused with the solver off, and under the
mutant it ends one cycle late::

    ERROR 1613599 ns clk 185556: memory test banks and trace: MBIST_STATUS 0x00000f01 1 clk cycles after its end,
          expected done

Mutants 100 and 109 were found to change no result under the specification, and three SBY proofs show it (section 3).

2 Sign-off runs
===============

The mutant check ran before the change on commit 65261b2 (folder build/mut0) and after it (folder build/mut1), each with
the testbench check::

    signoff run signoff/mullein_hil.toml --only bench,mutants -j 4 --out build/mut0
    signoff run signoff/mullein_hil.toml --only bench,mutants -j 3 --out build/mut1

The report of run mut1 reads::

    PASS  bench        15 of 15 items passed, 49 s
    PASS  mutants      2 of 2 items passed, 368 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 100 (control): rtl/mbist_ctrl.sv:215: u_mbist.element[1] inverted in 'MARCH: begin', ...
            note: survivor 109 (control): rtl/history_unit.sv:203: u_solver.g_lane[0].u_lane.u_history.valid_3 is never reset

The rows of mutants.csv that changed are the following::

    16,all,caught,"mullein_hil_fault_tb.test=trace,buffer=2,fault_buffer=2,stuck_at=0",rtl/mbist_ctrl.sv:285: ...
    90,control,caught,test=mbist,"rtl/mbist_ctrl.sv:233: the case match for 'DRAIN: begin' stuck at 1, ..."

Every other mutant kept its verdict, and the same mutants as in run mut0 were set aside (8, 28, 31 and 94) or proved
equivalent by sign-off (6). The figures before and after are given in the following table.

=============================================  ==================  ==================
Figure                                         mut0 (65261b2)      mut1 (this run)
=============================================  ==================  ==================
Mutants caught, all, both testbenches          29 of 30            30 of 30
Mutants caught, all, main testbench            29 of 30            29 of 30
Mutants caught, control, both testbenches      17 of 20            18 of 20
Mutants caught, control, main testbench        17 of 20            18 of 20
Survivors                                      16, 90, 100, 109    100, 109
=============================================  ==================  ==================

The coverage check ran once on the changed testbench (folder build/cov1)::

    signoff run signoff/mullein_hil.toml --only bench,coverage -j 3 --out build/cov1
    PASS  coverage     3 of 3 items passed, 59 s
            note: lines: 99.1% by the design's own bench alone, which is what binds at a release
            note: branches: 98.3% by the design's own bench alone, which is what binds at a release

It gives 99.49% of lines and 98.74% of branches with both testbenches (99.5% and 98.7% in run so12).

The bench's run time was measured with the testbench check alone on an export of commit 65261b2 and on the changed tree,
one after the other at 3 threads (folders build/bench_before and build/bench_after). The runs' wall times move by up to
50% between the two for runs whose code did not change, so the simulated cycles are the measure. They are given in the
following table.

=====================================  ====================  ====================
Figure                                 Before                After
=====================================  ====================  ====================
Run ``mbist``, ``clk`` cycles          237,222               237,322
Run ``mbist``, wall time               2.78 s                2.86 s
Other ten runs, ``clk`` cycles         unchanged             unchanged
Eleven runs, wall time added up        16.7 s                19.8 s
Testbench check                        22.1 s                25.2 s
=====================================  ====================  ====================

The memory fault testbench's runs kept their length (112 us of simulated time for each trace run). The fault check of
the configuration ran once on the changed testbench (folder build/faults1), since the deliberate faults rely on the
testbench failing, and every fault still failed it::

    signoff run signoff/mullein_hil.toml --only faults -j 3 --out build/faults1
    PASS  faults       28 of 28 items passed, 575 s

3 Proofs
========

``make mutant-proofs`` ran the three proofs of tb/formal/ at commit 383c50b with SBY and ABC's PDR engine, one task at a
time, in 47 min (log build/mutant_proofs.log, folders build/formal). Each file has a proof task, a task on a bad input
that must fail, and for the two equivalence proofs a task that reaches the cases they are about. The run ended with
every task as expected, among them::

    SBY 14:02:42 [build/formal/mbist_element_proof] DONE (PASS, rc=0)
    SBY 14:02:46 [build/formal/mbist_element_bad] DONE (FAIL, rc=0)
    SBY 14:02:51 [build/formal/history_valid_proof] DONE (PASS, rc=0)
    SBY 14:02:55 [build/formal/history_valid_bad] DONE (FAIL, rc=0)

The results of all tasks are given in the following table.

=======================  ======  =================  =================  ===========
Proof                    Mutant  Proof task         Reach task         Bad input
=======================  ======  =================  =================  ===========
``mbist_element_proof``  100     pass, 46 min 50 s  reached, 1 s       fails, 2 s
``solver_idle_proof``    109     pass, under 1 s    no task            fails, 3 s
``history_valid_proof``  109     pass, under 1 s    reached, 2 s       fails, 1 s
=======================  ======  =================  =================  ===========

A first proof of the controller alone, with both clock edges modelled, passed in 13 min 26 s, and the same proof with the
clock gates turned into clock enables in 2 min 7 s. The proof with the trace block and the bank wrapper added is the one
kept. It passed in 18 min 51 s before the reach task's covers were added and in 46 min 50 s in the run above, so PDR's
time moves with the form of the model. Its first attempt at the bad input stopped at the script's own check, which found
two clock gate latches left after the gates had been turned into enables. The solver clock gate of the harness fed the
bank's own gates, and the pass does not turn nested gates, so the bank was put on ``clk``.

The first forms of the history proof failed on gaps in the model of the host, not in the RTL: a solver reset released by
the power-on state of the synchronizers, a core reset pulse of one cycle, and a clock stopped in the very cycle in which
the solver reset set the idle flag. The harness now holds ``rst_n`` low for 8 ``clk`` cycles, compares the copies only
at solver clock edges, and lets the host stop the clock only one cycle after it could have seen the solver idle.

4 Simulators
============

The changed runs also passed in the four-state simulator of the project's own checks: runs ``mbist``, ``power`` and
``workload`` of the main testbench on the RTL, and ``make unreached unreached-bad``, whose trace run reads::

    NOTE memory test, buffer 3 faulty: MBIST_STATUS 0x00370f02 at read 3208, expected 0x00370f02
    NOTE port order checked at 51200 trace test accesses
    BENCH PASS test=trace

Both bad inputs of the unreached runs were still caught. The memory fault testbench still reads ``done`` at status read
3,208 of its 3,216, and its reads were not changed.

5 Not checked
=============

Mutant 16 is caught only by the memory fault testbench, which a release does not count, so by the main testbench alone
the draw over all modules stays at 29 of 30. Mutant 90 is caught by one read of one test, and only because a refused
request comes before that test. Mutants 100 and 109 stay survivors in sign-off's report. They are not listed in
tb/pending, because the mutant check passes and a row with nothing failing under it is an error. The proofs rest on
models of the clock gate cell, the multiplexer and the macros, and on the host rules of sections 7.4 and 8, which are
assumptions. The proof of mutant 100 runs one bank wrapper of four on ``clk``. The other eight runs of the main
testbench were not repeated in the four-state simulator, and no gate-level run was made.
