==========================================================
Run m1: surviving mutants and a second testbench
==========================================================

Sign-off run so3 left seven mutants alive (27 of 30 and 16 of 20). Two are
trace-buffer comparators that only a faulty memory can show (8: the compare
of trace buffer 5 is never issued, 22: the fail flag of trace buffer 2 is
never set), and mutant 90 shows only with a bank fault that the final read
of March C- alone finds. Sign-off accepts a second testbench of the same top
as an ``[[extra_bench]]``, counted for coverage and mutants but not at a
release. A fault planted through a name of the design's hierarchy builds in
only one of the two checks (section 1). A fault module bound into the kit's
SRAM models builds in both, and with it and a pin check bound beside it,
mutants 8, 22, 90 and 106 are caught (section 2). Mutants 30, 98 and 108
remain (section 3).

1 A fault planted by name
=========================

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

No name of the design's hierarchy builds in both checks, so the fault was
moved into the macro model, which both builds hold under its own module name.

2 Faults bound into the macro models
====================================

The second testbench (top ``mullein_hil_fault_tb``) drives the tile only
through its ports. Its file tb/memory_fault_bind.sv binds a fault module into
every instance of the kit's core models, ``SRAM_2P_behavioral_bm_bist`` of
the trace buffers and ``SRAM_1P_behavioral_bm_bist`` of the banks. A bind
names a module and not an instance, so the same lines build on the RTL
hierarchy of the coverage check and on the flattened netlist of the mutant
check. Each bound instance compares its own ``%m`` with the generate block
that a plusarg selects (``g_buffer[N]`` for ``+fault_buffer=N``,
``g_lane[N]`` for ``+fault_lane=N``), and only that instance plants its
fault. The port connections of the bind carry the model's clock and, for a
bank, its multiplexed address, data, mask and enables. The array is written
through an upward name that starts with the model's module name
(``SRAM_2P_behavioral_bm_bist.mem_arr``, ``SRAM_1P_behavioral_bm_bist.memory``),
as the language defines for upward references.

Verilator 5.046 with sign-off's options built the bind in both checks. The
selected instance prints its name, and the coverage and mutant builds printed
the same line, because Verilator prints the escaped macro name of the netlist
without its escape::

    NOTE fault: word 300 bit 21 stuck at 0 in mullein_hil_fault_tb.dut.u_trace.g_buffer[2].u_buffer.u_mem.i_SRAM_2P_behavioral_bm_bist.u_fault

Two other forms were built in a scratch design with the same Verilator. A
``ref`` port bound to the array and an output port bound to one word both
changed the array. An output port makes a continuous driver of a variable
that the model also writes in a procedure, which the language does not
allow, and neither form was kept.

The faults are given in the following table. The elements of March C- are
counted from 0 (up w0) to 5 (up r0). The reads that see each fault follow
from the order of the march, and only those of the bank fault were watched.

===========  ====================================================  ==================================
Macro        Fault                                                 Reads that see it
===========  ====================================================  ==================================
buffer 2     word 300, bit 21 stuck at 0                           r1 of elements 2 and 4, both ports
buffer 5     word 300, bit 21 stuck at 1                           r0 of elements 1, 3 and 5, both
                                                                   ports
lane 1 bank  writing 0 over 1 in word 254 sets bit 9 of word 255   r0 of element 5 at word 255, the
                                                                   last compare of the bank test
===========  ====================================================  ==================================

A stuck bit is set again at every ``clk`` falling edge, because the model
writes only at rising edges. The coupling fault reads the old bit of word
254 at the rising edge, ahead of the model's own non-blocking write. Only
the descending r1 w0 element writes 0 over 1 in word 254 after word 255 has
been written with 0, so only the final element reads the wrong bit. A
scratch monitor of the lane 1 wrapper showed its fail flag rising at
22,866 ns, after the last element ended at 22,831 ns and before ``done`` rose
at 22,875 ns.

The runs are given in the following table. Each powers the solver up in the
order of the specification, section 8, starts the test and reads
MBIST_STATUS back to back until ``done`` is set. Every read with ``done`` set
must hold the final result exactly, and ``refused`` must stay clear.

================  =============  ==========  =========  ===================================================
Run               MBIST_CONTROL  Expected    Simulated  Plusargs
================  =============  ==========  =========  ===================================================
trace, buffer 2   3              0x003B0F02  112 us     ``+test=trace +buffer=2 +fault_buffer=2 +stuck_at=0``
trace, buffer 5   3              0x001F0F02  112 us     ``+test=trace +buffer=5 +fault_buffer=5 +stuck_at=1``
bank, lane 1      1, twice       0x00000D02  46 us      ``+test=bank +lane=1 +fault_lane=1``
================  =============  ==========  =========  ===================================================

The expected macro (``+buffer``, ``+lane``) and the planted one
(``+fault_buffer``, ``+fault_lane``) are given apart, so that a run with the
two different shows the check failing. Reads back to back take the register
at every second ``aclk`` edge. Mutant 90 leaves ``done`` set with a passed
bank for two ``clk`` cycles, which hold one ``aclk`` edge, so the bank run
resets the tile and repeats the power-up and the test, reading from the
other ``aclk`` phase. Mutant 90 was caught in the first pass only::

    NOTE bank test, lane 1 faulty, read offset 0: MBIST_STATUS 0x00000f02 at read 642, expected 0x00000d02
    NOTE bank test, lane 1 faulty, read offset 1: MBIST_STATUS 0x00000d02 at read 642, expected 0x00000d02

The watchdog is 2 (2,560 + 10,240) + 40 (24 K + 17) ``clk`` cycles, 32,040 at
K = 6, against 12,895 cycles for the longest run. The three runs took
0.2 s together in the coverage build.

A pin check is bound into both models beside the faults. It fails a run when
a functional enable (MEN of either port) is high in the ``clk`` cycle before
or after a change of BIST_EN, which the specification, section 9, forbids.
The trace wrapper asserts the same rule, but mutant runs leave assertions
out, and a check at the macro pins belongs to the testbench. It catches
mutant 106, whose held ``trace_read`` keeps port B of trace buffer 0
enabled::

    ERROR 22910 ns: functional enable high in the cycle before or after a BIST_EN change in
          mullein_hil_fault_tb.dut.u_trace.g_buffer[0].u_buffer.u_mem.i_SRAM_2P_behavioral_bm_bist.u_quiet

A scratch configuration that includes the sign-off configuration and adds
the same testbench with the fault in trace buffer 3 while buffer 2 is
expected, and in lane 2 while lane 1 is expected, failed the coverage check
(folder build/h9/bad_buffer)::

    ERROR coverage     1 of 2 items passed, 26 s
            error run: run test=trace,buffer=2,fault_buffer=3,stuck_at=0 of mullein_hil_fault_tb does not
            pass: BENCH FAIL test=trace errors=1, after: NOTE memory test, buffer 2 faulty: MBIST_STATUS
            0x00370f02 at read 3208, expected 0x003b0f02

The lane 2 run failed the same way (0x00000b02 against 0x00000d02). The pin
check's bad input is mutant 106.

3 The remaining survivors
=========================

Mutants 30, 98 and 108 change no port under the specification. The
arguments are given in the specification, section 17, in short:

* 30 opens the clamp of ``probe_row[0]`` while ``iso_en`` is set, and every
  reader of ``probe_row`` takes it only with ``probe_valid``, whose clamp has
  the same enable.
* 98 flips ``element[1]`` in every state but SETTLE and MARCH, where
  ``element`` is not read, and the commands formed from it there go out with
  their valid low.
* 108 leaves ``valid_3`` of lane 0's history unit without its reset. The
  solver clock stops in a step only through a register port reset, which
  also sets ``solver_rst``, and power-up step 2 loads ``valid_3`` from the
  reset ``valid_2`` for at least 4 ``aclk`` cycles before the release.

4 Results
=========

The run with the bound faults (folder build/h9/m1_final, commit 2fa20b2, with
the ``[[extra_bench]]`` block in the working copy of the sign-off
configuration) judged lock, design, bench, coverage and mutants, and all five
passed. The mutant figures before and after are given in the following
table. The run by name (folder build/h1/m1, commit fafdf3c) judged the same
checks with the configuration of the repository.

=========================  =====================  =====================  =================
Figure                     so3                    m1, by name            m1, bound faults
=========================  =====================  =====================  =================
Mutants, all               27 of 30 (90%)         27 of 30 (90%)         29 of 30 (96.7%)
Mutants, control logic     16 of 20 (80%)         16 of 20 (80%)         18 of 20 (90%)
Survivors                  8 22 30 90 98 106 108  8 22 30 90 98 106 108  30 98 108
Coverage, lines/branches   98.9% / 97.8%          98.9% / 97.8%          99.4% / 98.4%
=========================  =====================  =====================  =================

The second testbench does not count at a release, and by the main testbench
alone the figures stay at 90%, 80%, 98.9% and 97.8%, as the checks' notes
say::

    note: all: 90.0% by the design's own bench alone, which is what binds at a release
    note: control: 80.0% by the design's own bench alone, which is what binds at a release

The mutants that the second testbench catches are given with their runs in
the following table.

======  ===================================================  ===============================
Mutant  Change                                               Run that failed
======  ===================================================  ===============================
8       compare of trace buffer 5 never issued               trace, buffer 5
22      fail flag of trace buffer 2 never set                trace, buffer 2
90      drain of each test phase cut to one cycle            bank, first read offset
106     ``trace_read`` held at 1                             trace runs (pin check)
======  ===================================================  ===============================

5 Failures and gaps
===================

The first run of the bank fault by name for mutant 90 (folder
build/h1/try_tail_flat_m) hung until the mutant check stopped it after 20
minutes. That probe testbench had no watchdog, and its bank test was refused
because it had written POWER with ``solver_clk_en`` = 0. It was repeated
with the power-up of section 8 and a watchdog, outside sign-off, with the
mutant build's command (folder build/h1/try/vl_tail). The probe testbenches
by name were kept only in build/h1/try.

The second testbench places modules inside the macro models, which the main
testbench must not do. The design check reads the main testbench only and
did not judge it. The gate-level check was not run, and it does not run a
second testbench, so the bound faults were simulated on the RTL and on the
mutated netlists only.

Each fault is one bit at one place, and a read fault of one port alone was
not modelled. The fault modules find their instance by the generate block
names ``g_buffer`` and ``g_lane``. A netlist without them would leave every
fault unplanted, and the expected pass bit would then stay high, so the
runs would fail rather than pass. Mutant 90 is seen at one ``aclk`` edge of
a test, which is why the bank run reads from both phases.

With a sound design the second testbench makes no functional access near a
BIST_EN change, so there the pin check holds without traffic. In a scratch
build of the main testbench with the check bound, run ``mbist`` passed 184
BIST_EN changes against trace reads and steps without a flag, with seeds 1
to 3 from a random start. The check is not part of the main testbench,
which does not reach inside the design.

Mutants 30 and 98 were not tried against a directed testbench. Their
arguments rest on the RTL and on the mutated netlist of run so3.
