=========================================================
Run b1: ring and solver reset cases of the testbench
=========================================================

Two sets of directed cases were added to existing runs of the testbench, so
the bench keeps its eleven runs. Both were judged with the lock, design,
testbench, coverage and mutant checks of sign-off at four lanes::

    signoff run signoff/mullein_hil.toml --only lock,design,bench,coverage,mutants -j 4 --out build/h2/bench

All five checks passed (SIGNOFF PARTIAL, 3 min 42 s). The same bench ran at
LANES = 4 to 8 in run lanes-bench.

Ring: a register port reset with a word going round
=====================================================

The run ``ring`` now ends on a closed ring. A word that leaves ``ring_out``
comes back at ``ring_in`` nine cycles later through three modelled tiles,
unless its own tile has ``ring_enable`` set and removes it. The tile sits at
place 2 and is coupled to modelled tile 1, which answers each of its words.
Tile 1 loses its register port just after it sends a word, so it stops
sending and that word goes round until tile 1 sets ``ring_enable`` again.

With the host rule, tile 1 leaves the tile's ``couple_mask`` before its
reset and comes back after it has set ``ring_enable`` again. The pair then
restarts at the stamp of the old word, and tile 1's first word comes a step
late, so a captured copy of the old word would start the second step early
with old values. The same sequence then runs without the two mask writes.
Last, the tile's own register port is reset just after its own word has
left. The outcomes at four lanes were::

    tile 1 reset with the host rule: its word of stamp 73 passed 78 times and was captured 0 times, 6 steps in six step periods
    tile 1 reset without the host rule: its word of stamp 86 passed 78 times and was captured 78 times, 1 steps in six step periods
    own word of stamp 99 passed 405 times with ring_enable cleared
    steps accepted 149 delivered 149, probe mismatches 0

With the rule the old word was never captured, the steps went on and every
probe word matched the model, the restart included, so there was no hang and
no stale capture. Without the rule the tile captured the old word at every
pass, stopped after one step and set ``ring_late``, and went on when tile 1
sent its next stamp. The tile's own word was forwarded while ``ring_enable``
was clear and removed at its first pass after ``ring_enable`` was set again.

The specification predicted that, without the rule, the old word can
overwrite a newer word of the same stamp parity and leave the partner
waiting for ever. That was not seen: no capture in any run overwrote a newer
stamp (the bench now fails a run on one), and the wait came from tile 1's
missing next word. The ring keeps its words in order, and a tile injects only
while ``ring_enable`` is set, which removes its older word within one
revolution. By reasoning, not by a run, the overwrite needs ``ring_enable``
set, an injection and ``ring_enable`` cleared again within one revolution.
The specification now says so (section 6.4), and case S5 names this run.
The stale word cannot hang a host that keeps the rule, so no RTL change is
needed.

On a copy whose ring node captured coupling words without looking at
``couple_mask``, the run failed at the restart with the rule::

    ERROR 623551 ns clk 71705: tag 4170 produced output before the coupling words of stamp 73 were sent

Solver resets with the solver clock stopped
===========================================

``u_rst_solver`` runs on ``clk`` ahead of the clock gate, so a solver reset
is asserted and released with ``solver_clk_en`` = 0 too. Every control flop
of the solver has an asynchronous reset, while the data, address and row
registers of the pipelines have none and are used only under a reset valid.
The run ``power`` now adds three cases, each ending in steps that match the
model:

* after the full power cycle, a read-back of row scales and element tables
  (0) and bank words (kept),
* power-down to the clock stop, then ``rst_n`` at 8 ``clk`` cycles, which
  asserts and releases the solver reset without a solver clock edge, then
  power-down step 5, power-up and the same read-back,
* a register port reset at ten points of a lone step, one in each tenth of
  24 K + 24 cycles, which stops the clock at that point and resets the
  solver two cycles later. Power-up follows in the order of section 8.

The probe word of the cut step was discarded up to 30 cycles into the step
and delivered from 50 cycles on (17 and 24 at eight lanes), never both ways
round. The power, ring and reset_both runs also passed in the simulator of
the own checks with the whole tile started from random two-state values
(seeds 11, 21 and 22).

Mutant 108 of run so3 (``valid_3`` of the history unit without its reset)
shows only if the solver clock stops in a step and the reset is released
before the clock runs again. On a copy with ``valid_3`` unreset in every
lane, the power run passed with the order of section 8 and failed with the
power-up reversed (``solver_rst`` cleared before ``solver_clk_en`` is set),
with 8 probe mismatches after cuts 50 and 134 cycles into a step. The
unchanged RTL passed the reversed order as well. Section 8 stops the clock in
a step only through a register port reset, which also sets ``solver_rst``,
so the mutant stays alive, with the reason in section 17 of the
specification. The specification now also says what a solver reset does
with the clock stopped (section 7.3) and that ``solver_rst`` is held for 4
``aclk`` cycles with the clock running before release (sections 7.4 and 8).

Sign-off figures
================

The figures of the five checks are given in the following table beside run
so3.

=======================  ===============  ===============
Figure                   so3              b1
=======================  ===============  ===============
Coverage, lines          98.9%            98.9%
Coverage, branches       97.8%            97.8%
Mutants, all             27 of 30         27 of 30
Mutants, control         16 of 20         16 of 20
Step cycles              156              156
RTL runs, added up       5.3 s            4.5 s
=======================  ===============  ===============

The survivors are those of so3: 8, 22 and 30 (trace-buffer comparators and a
clamp pin) and 90, 98, 106 and 108.

Not checked
===========

Gate-level runs were not made. The bad input of the power cases is the
mutant above with a reversed power-up, and no new mutant is caught. In the
four-state simulator of the own checks, the ``trace`` run fails its
same-edge read sweep (offset 16 is never reached, so the switch from the old
to the new word is not seen on its edge), also with the bench of the previous
commit. It passes in sign-off's simulator, and the cause was not looked into.
