=====================================
Run so2: whole sign-off of layout e1
=====================================

The whole sign-off ran on layout e1 (the ECO of r5, commit 394e815) with the
configuration of commit 9d398fe. It took 36 minutes, of which DRC took 30.
Every check passed but one:

==========  ========  =================================================================
Check       Verdict   Figure
==========  ========  =================================================================
slack       PASS      setup +0.013 ns, hold +0.071 ns
electrical  PASS      28 of 28
drc, lvs    PASS      0 violations, 11 of 11
ir          PASS      worst drop under 0.4%
power       PASS      50.16 mW
mutants     PASS      27 of 30 and 16 of 20
gatesim     PASS      22 of 22 on the synthesized and the final netlist
rtl         FAIL      42 registers paired with the wrong partner or reported different
==========  ========  =================================================================

The RTL comparison reported::

    fail registers: 37 of 6658 registers' next states differ from the RTL: u_solver.u_seq.tag_valid[0], ...
    fail resets: 5 of 6644 registers' resets and sets differ from the RTL: u_solver.u_tree.scale[3][0], ...
    note: 5 registers of the final netlist have no partner: u_solver.u_tree.scale_3[0], ...

Cause and fix
=============

Two names of the RTL defeated the comparison, while the equivalence proof of
the layout netlist and every gate-level run passed. The pipeline register
``scale_3`` of the adder tree was paired with entry 3 of the row-scale table
(``scale[3]``), which has a reset; it is now ``shift_3`` (commit 304d9d4). The
seven-stage row-tag valid chain, an unpacked array reset in a loop, was read
differently by the comparison and by synthesis; it is now one packed vector
(commit 3c7b299). Both changes leave the behaviour as it was, and all eleven
bench runs pass. The layouts f1 to f4 followed, recorded in runs/f4.rst.
