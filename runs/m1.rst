==========================================================
Run m1: surviving mutants and a second testbench
==========================================================

Sign-off run so3 left seven mutants alive (27 of 30 and 16 of 20). Six of
them are treated here, and mutant 108 is discussed in the specification,
section 17. Two are trace-buffer comparators that only a faulty memory can
show (8: the compare of trace buffer 5 is never issued, 22: the fail flag of
trace buffer 2 is never set). Sign-off accepts a second testbench of the same
top as an ``[[extra_bench]]``, counted for coverage and mutants but not at a
release, so the first question was whether such a testbench can plant a
stuck bit in the memory model of one macro.

1 A second testbench in sign-off
================================

A small port-level testbench that writes one bit of trace buffer 2's memory
array by name was registered in a configuration of its own, which includes
signoff/mullein_hil.toml, and judged check by check at 3 threads. What each
check did with it is given in the following table.

===========  ========================================================  =================
Check        Second testbench                                          Folder (build/h1)
===========  ========================================================  =================
design       not read, 14 of 14 items pass (bench/inside counts the    try_hier_db
             main testbench only)
bench        not run, 11 runs of the main testbench                    try_hier_db
coverage     built on the RTL hierarchy, the name of the array         try_hier_cm
             resolves, the run passes
mutants      built on the flattened netlist of the mutants, where      try_hier_cm
             the macro is ``\u_trace.g_buffer[2].u_buffer.u_mem``
             under ``dut``, the build fails and the check gives ERROR
gatesim      not run, 22 items (11 runs on 2 netlists)                 try_hier_gs
===========  ========================================================  =================

The flattened name builds for the mutants but not for coverage, so no name of
a memory array serves both checks::

    ERROR mutants  error run: the bench does not build: %Error: build/h1/try/hier_tb.sv:25:9:
                   Can't find definition of 'u_trace' in dotted scope/variable: 'dut.u_trace'
    ERROR coverage error run: the bench does not build: %Error: build/h1/try/flat_tb.sv:25:9:
                   Can't find definition of 'u_trace.g_buffer[2].u_buffer.u_mem' in dotted
                   scope/variable: 'dut.u_trace.g_buffer[2].u_buffer.u_mem'

With the flattened name, a trace test with a bit of buffer 2 held at 1 and a
bit of buffer 5 held at 0, which expects exactly those two buffers to fail,
catches both comparator mutants (folder try_fault_flat_m)::

    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    8,all,caught,fault_flat_tb.case=one,"rtl/sram_trace.sv:139: ... check_issued"
    22,all,caught,fault_flat_tb.case=one,"rtl/sram_trace.sv:144: ... bist_fail"

Mutant 90 also shows with a planted fault. A bit of word 255 of lane 0's bank
was set after the fourth March C- element had written that word, so only the
final read finds it. Run from the mutant build's own command, the first
MBIST_STATUS read with ``done`` set gave ``bank_pass`` 0xF with the mutant
and 0xE without it::

    mutant 150 (none)  first done read 00000e02 after 2574 clk
    mutant 90          first done read 00000f02 after 2568 clk, next read 00000e02

A testbench does not reach inside the design, and a second one needs a name
that one of the two checks cannot build, so no second testbench was added and
the configuration is unchanged. The faults stay with the project's own memory
test on the netlist, which plants them outside sign-off.

2 The other four
================

Mutants 30, 98 and 106 change no port, and 90 changes only the length of a
test while every memory is sound. The arguments are given in the
specification, section 17, in short:

* 30 opens the clamp of ``probe_row[0]`` while ``iso_en`` is set, and every
  reader of ``probe_row`` takes it only with ``probe_valid``, whose clamp has
  the same enable.
* 90 cuts the drain of each test phase to one cycle and makes the lead of the
  first phase one to four cycles. ``done`` then comes two cycles before the
  last bank compare, which the run above shows only with a bank fault.
* 98 flips ``element[1]`` in every state but SETTLE and MARCH, where
  ``element`` is not read, and the commands formed from it there go out with
  their valid low.
* 106 holds ``trace_read`` high, so the selected trace buffer keeps reading
  the entry last addressed. The read data register is reloaded from the
  macro before the register port samples it, and a same-edge write is
  bypassed as before. The quiet cycle around a BIST_EN change is lost, which
  only the trace wrapper's assertion sees, and mutant runs leave assertions
  out.

3 Results
=========

The mutant figures before and after are given in the following table. The
run after (folder build/h1/m1, commit fafdf3c) judged design, bench,
coverage and mutants with the configuration of the repository.

=========================  =====================  =====================
Figure                     so3                    m1
=========================  =====================  =====================
Mutants, all               27 of 30 (90%)         27 of 30 (90%)
Mutants, control logic     16 of 20 (80%)         16 of 20 (80%)
Survivors                  8 22 30 90 98 106 108  8 22 30 90 98 106 108
Coverage, lines/branches   98.9% / 97.8%          98.9% / 97.8%
=========================  =====================  =====================

4 Failures and gaps
===================

The first run of the bank fault for mutant 90 (folder try_tail_flat_m) hung
until the mutant check stopped it after 20 minutes. The probe testbench had
no watchdog, and its bank test was refused because it had written POWER with
``solver_clk_en`` = 0. It was repeated with the power-up of section 8 and a
watchdog, outside sign-off, with the mutant build's command (folder
try/vl_tail). The probe testbenches were kept only in build/h1/try.

A ``bind`` of a fault module into the kit's memory model would resolve in both
builds, but it reaches inside the design as a name does, and it was not
tried. Mutants 30, 98 and 106 were not tried against a directed testbench.
Their arguments rest on the RTL and on the mutated netlist of run so3.
