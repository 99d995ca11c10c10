==============================================================
Run b2: same-edge trace reads in the four-state simulator
==============================================================

The run ``trace`` passed in sign-off's simulator (Verilator) but failed in
the four-state simulator of the own checks, with the kit's cell and SRAM
models in their functional form and no specify blocks. Its same-edge sweep
reads the entry that a lone step writes at a range of ``clk`` offsets from
the step's hub input handshake, from both ``clk`` phases of the step start,
and expects the old word up to one offset and the new word from the next.
At commit 795ac7e, the last one that changed the bench, every buffer failed
the same way::

    ERROR 1093274 ns clk 125721: trace probe 0: last old word at offset 15, first new word at 17
    ERROR 1335719 ns clk 153601: trace probe 5: last old word at offset 45, first new word at 47
    BENCH FAIL test=trace seed=1 errors=6

Every offset that the four-state run measured was odd, so offset 16 was
never read. Every read still answered OKAY with either the old or the new
word, and no unknown value was seen.

Cause
=====

The fault is a race in the bench. The RTL and the SRAM models are not
involved. The trial waits for an ``aclk`` rising edge, and for phase 1 one
``clk`` edge more, and then calls ``offer_steps``, which raises
``hub_words_left``. The hub source is an ``always @(posedge clk)`` block
that reads that variable, so the task and the source run at the same rising
edge, in an order that the language leaves open. Sign-off's simulator ran
the task first at both edges, and the two phases started their steps one
``clk`` apart. The four-state simulator ran the source first when the task
was woken by ``aclk`` and the task first when it was woken by ``clk``, so
phase 0 started one edge late and both phases met the same ``aclk`` phase.
The register port reads only at ``aclk`` edges, so one parity of offset was
lost. Prints in a scratch copy of the bench gave, for probe 0 at delay 9
(edges counted as the bench's ``clk_cycle``)::

    four-state  phase 0: offer at 120146, hub_in_valid raised at 120147
                phase 1: offer at 120311, hub_in_valid raised at 120311
    sign-off's  phase 0: offer at 120086, hub_in_valid raised at 120086
                phase 1: offer at 120251, hub_in_valid raised at 120251

The trial also took the handshake by polling ``accepted_count`` at rising
edges, which the monitor writes at the same edges. Both simulators happened
to resolve that race the same way, one edge after the handshake.

Fix
===

The trial now offers its step and waits for the handshake at ``clk``
falling edges, where no rising-edge process of the bench runs, and takes the
handshake edge from the monitor's ``hub_last_accept``. The step then starts
at the rising edge after the offer, whatever the order. The task names and
arguments are unchanged. Offsets now count from the handshake edge itself,
so each is one larger than before. With prints in a scratch copy, all 240
trials of the sweep raised ``hub_in_valid`` one edge after the offer and met
the handshake one edge later in both simulators, and phase 0 and phase 1
gave handshakes on opposite ``aclk`` phases.

The switch from the old to the new word is given in the following table for
each probe row. The before columns use the old offsets.

=====  ======================  ======================  =====================
Probe  Four-state, before      Sign-off's, before      Both, after
=====  ======================  ======================  =====================
0      old 15, new 17 (FAIL)   old 16, new 17          old 17, new 18
1      old 21, new 23 (FAIL)   old 22, new 23          old 23, new 24
2      old 27, new 29 (FAIL)   old 28, new 29          old 29, new 30
3      old 33, new 35 (FAIL)   old 34, new 35          old 35, new 36
4      old 39, new 41 (FAIL)   old 40, new 41          old 41, new 42
5      old 45, new 47 (FAIL)   old 46, new 47          old 47, new 48
=====  ======================  ======================  =====================

After the fix every offset in each window was read in both simulators, with
the same outcome at each. The address compare of the buffer fired at the
first two offsets with the new word (18 and 19 for probe 0).

Results
=======

The eleven runs were made at seed 1 and four lanes. The four-state runs took
10.3 s together before the fix and 9.9 s after it, each with its own build.
The verdicts are given in the following table.

================  ==========  ==========  ==========  ==========
Run               Four-state  Sign-off's  Four-state  Sign-off's
                  before      before      after       after
================  ==========  ==========  ==========  ==========
``workload``      PASS        PASS        PASS        PASS
``registers``     PASS        PASS        PASS        PASS
``ring``          PASS        PASS        PASS        PASS
``backpressure``  PASS        PASS        PASS        PASS
``power``         PASS        PASS        PASS        PASS
``mbist``         PASS        PASS        PASS        PASS
``reset_core``    PASS        PASS        PASS        PASS
``reset_axi``     PASS        PASS        PASS        PASS
``reset_both``    PASS        PASS        PASS        PASS
``trace``         FAIL        PASS        PASS        PASS
``network``       PASS        PASS        PASS        PASS
================  ==========  ==========  ==========  ==========

The runs of sign-off's simulator before the fix used a build of the old
bench with sign-off's own options. After the fix they were judged by
sign-off::

    signoff run signoff/mullein_hil.toml --only lock,design,bench,coverage,mutants -j 2 --out build/h7/bench

All five checks passed (SIGNOFF PARTIAL, 7 min 19 s), with the figures of
run b1: 98.9% lines, 97.8% branches, 27 of 30 and 16 of 20 mutants with the
same survivors, 156 step cycles and 4.8 s for the eleven runs. The trace run
also passed in the four-state simulator at bench seeds 2 to 5.

Weakness
========

A scratch copy of the trace macro wrapper with ``collision_seen`` held at 0,
so that the bypass is never used, passed the trace run in both simulators.
The switch moved from offset 18 to 19 for probe 0, and the reads at the new
switch offset returned the new word. At offset 18 the write meets the
macro's read on the same ``aclk`` edge, and only the bypass gives the new
word. At offset 19 the write comes at the ``clk`` edge inside the read, and
the macro itself returns it. The sweep checks that the switch is sharp and
that the read there returns the new word, but not at which offset the switch
lies. A wrong bypass word is caught (mutant 24 of sign-off), but a missing
address compare is not. A better test would expect the switch at an offset
derived from the step timing, which was not done here.

Expected switch offset
======================

The sweep now expects the switch at an offset derived from the step timing,
so that the read on the write's edge can only return the new word through
the bypass. Probe row k is at the clamps 6 K + 13 - K (5 - k) cycles after
the hub input handshake, from the latencies of the interface document,
section 1 (6 K + 15 cycles to ``hub_out_valid``, two of them after the last
probe row) and the row order of the specification, section 3.2 (K cycles a
row). The trace write register and the macro write take the row two ``clk``
edges further, and the register port issues the macro read one ``aclk`` (two
``clk`` edges) after its AR handshake, within the three cycles of a trace
window read. Counted in edges from the hub input handshake, the AR handshake
whose read meets the write is therefore at 6 K + 12 - K (5 - k), which is
18 + 6 k at four lanes. Every read of the sweep before that offset must
return the old word and every read from it the new word, the six patterned
reads are made at that offset, and a sweep that never reaches it fails. The
offset is computed in the bench from K, and the task names and arguments are
unchanged.

Two scratch copies of the RTL were made outside the checkout. In the first,
``collision_seen`` is held at 0. In the second, the bypass branch of the
read data register loads the macro's own port B output instead of
``bypass_data``::

    sed "s/collision_seen <= collision;/collision_seen <= 1'b0;/" rtl/sram_trace.sv
    sed "s/read_data <= bypass_data;/read_data <= dout_b;/" rtl/sram_trace.sv

Both copies passed the earlier sweep and fail the new one in both simulators,
each with one switch error and six missed patterned reads for every probe::

    ERROR 1092752 ns clk 125661: trace probe 0: last old word at offset 18, first new word at 19, expected the switch at 18
    ERROR 1094170 ns clk 125824: trace probe 0: read on the write's edge missed the new word
    BENCH FAIL test=trace seed=1 errors=42

The verdicts of the run ``trace`` at seed 1 are given in the following table.

========================  ==========  ==========  ==========  ==========
RTL                       Four-state  Sign-off's  Four-state  Sign-off's
                          before      before      after       after
========================  ==========  ==========  ==========  ==========
as committed              PASS        PASS        PASS        PASS
``collision_seen`` at 0   PASS        PASS        FAIL (42)   FAIL (42)
bypass from port B        PASS        PASS        FAIL (42)   FAIL (42)
========================  ==========  ==========  ==========  ==========

The offset of the first new word for each probe is given in the following
table. The two bad copies gave the same offsets in both simulators.

=====  ========  ============  ==========
Probe  Expected  As committed  Bad copies
=====  ========  ============  ==========
0      18        18            19
1      24        24            25
2      30        30            31
3      36        36            37
4      42        42            43
5      48        48            49
=====  ========  ============  ==========

Copies whose bypass word is neither the old nor the new word (the
port A output or ``write_data`` in the bypass branch, and ``write_word`` as
``bypass_data``) already failed the earlier sweep in sign-off's simulator and
fail the new one in both, the last through the wrapper's assertion. With the committed RTL the eleven runs
pass in both simulators, the run ``trace`` passes in the four-state simulator
at bench seeds 2 to 5, and in sign-off's simulator at LANES = 5 to 8 the
switch lay at the expected offset for every probe (17 + 5 k, 16 + 4 k twice
and 15 + 3 k). The documented timing and the RTL agree at every LANES tried.

Sign-off judged the new bench::

    signoff run signoff/mullein_hil.toml --only lock,design,bench,coverage,mutants -j 3 --out build/h8/bench

All five checks passed (SIGNOFF PARTIAL, 4 min 43 s), with 98.9% lines,
97.8% branches, 27 of 30 and 16 of 20 mutants with the survivors of run b1
(8, 22 and 30, and 90, 98, 106 and 108), 156 step cycles and 5.0 s for the
eleven runs. Sign-off's draw has no mutant on the address compare, so its
figures do not show the gain. Gate-level runs and four-state runs at other
LANES were not made with the new sweep.

Not checked
===========

Gate-level runs and other LANES were not run. Other tasks of the bench
also offer steps from rising-edge code. Only this trial depends on the exact
edge, and the other ten runs pass in both simulators, but those other tasks
were not examined for the same race.
