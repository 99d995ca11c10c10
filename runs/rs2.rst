==============================================
Run rs2: reset assertion paths without early clocks
==============================================

Run rs2 repairs the paths launched by a domain reset's assertion (specification, section 20.4) with every register on
release 1.4.1's clock tree. The first release 1.4.2 (commit bcb8bbf, run rs1) met the reset assertion check at 115 MHz
only by clocking the solver reset's synchronizer about 1.7 ns and the core reset's second stage 0.63 ns ahead of their
leaves. Sign-off's clock skew counts those flops, so it read 1.788 ns against the goals of 0.5 ns at 115 MHz and 0.45 ns
at 130 MHz. Each attempt below is an ECO stage on release 1.4.1's routed tile (layout p15b and its metal-only change,
final DEF 05e21eea...) in a variant of its own, on the development build at 8 threads. Each ran the reset assertion check
with the parasitics of a sign-off extraction (``signoff run ... --only parasitics``), and sign-off's slack, clocks,
electrical and goals groups at 115 MHz.

1 Attempts
==========

Each attempt is given with its change and result in the following table.

=====  ==============================================================  ================================================
Run    Change                                                          Result (check, worst setup at the slow corner)
=====  ==============================================================  ================================================
a1     solver synchronizer beside ``u_clk_sw`` on the free ``clk``     skew 0.351 ns; 115 MHz: ``hub_out_data[3]``
       leaf net nearest its old arrival; a branch of its own for 279   -1.398 ns, ``next_address[7]`` -0.972 ns, the
       core reset pins (hub port and buffer flags, head and output     solver's ``step_take`` to the hub's head gate
       words, memory test command, ``busy``, ``phase``)                -0.195 ns; 130 MHz down to -2.399 ns
a2     RTL patch: synchronous core reset for the hub's four buffer     115 MHz: ``iso_en`` to the hub's head gate
       flags with ``hub_in_ready``, ``hub_out_valid``,                 -0.027 ns; 130 MHz: ``iso_en`` -1.030 ns, core
       ``hub_out_data`` and the command registers, and no reset on     reset through ``busy`` -0.860 ns, solver -0.575
       ``head_data``; no core branch; the solver synchronizer without  ns
       the four buffers between its flops and multiplexer
a3     patch narrowed to ``hub_out_data``, the command registers and   115 MHz: ``iso_en`` -0.111 ns; 130 MHz: ``iso_en``
       ``head_data``; ``hub_in_ready`` and ``hub_out_valid`` on a      -1.114 ns
       buffer each beside the core multiplexer; buffers and inverters
       of size 1 and 2 over 0.5 ns on the worst path from ``iso_en``,
       ``tile_id`` and the solver's registers sized to 4 (10 cells)
a4     as a3, with every stage over 0.35 ns on the worst path of each  passes at 115 MHz (least +0.289 ns); 130 MHz
       crossing (through the clamps from ``iso_en`` and the solver's   worst -0.714 ns; skew 0.348 ns
       clamp-feeding registers, into the ring node from ``tile_id``,
       into the solver from ``busy``) given the next drive of its
       cell, three passes (42 cells)
=====  ==============================================================  ================================================

Design a1's branch was built as levels of at most eight pins under a ``sg13g2_buf_16``, and the router's repair put a
chain of buffers on each level for slew and for the coupling that it watches on nets ahead of set and clear pins: the
path from the core multiplexer to ``hub_out_data[3]`` took 2.9 ns, against 2.2 ns through the designed tree. A branch
from the synchronizer cannot beat the tree by more than the tree's own depth, as run rs1 found for design B.

Design a2 was dropped for its RTL as well. The testbench's reset edge run showed that ``hub_in_ready`` with a
synchronous reset stays high for the first cycle of a core reset, so a word offered then is taken and lost, against
specification section 7.3 ("No port accepts a transfer while the logic behind it is in reset"). The patch of a3 and a4
keeps the asynchronous reset on every flag and valid, and only the output word and the command registers clear one
cycle later, where nothing reads them.

Two runs between a3 and a4 failed and are not in the table. Holding each crossing register's paths to the period less
its reset's lag and running ``repair_timing`` found 2,892 violating ends, because the flow's constraints with
``scan_en`` and ``test_mode`` held at 0 break the scan outputs and the register port's read data, so it was stopped. The
first a4 run stopped in the final report on the ``VDD_SW`` connectivity check::

    [WARNING PSM-9098] Cut off from the main part of net VDD_SW: 6 part(s) with 8 cell and 0 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD_SW.

Eight repeaters of the solver's branch lay just north of the fence when one before them, placed inside it, joined the
solver's group, and they joined it only after legalization. The fence is now sorted once more before the legalizer.

2 Result
========

Design a4 is release 1.4.2 (``make reset-tree``, ``flow/reset_tree.tcl`` and ``eco/core_reset.patch`` at commit
2ae0555; the make target reproduces its final DEF, sha256 f308ec29...). Its figures against release 1.4.1 and the first
release 1.4.2 are given in the following table, with the worst setup slack of both functional modes at the slow corner.
An end marked "none" has no path through a set or clear arc left, because its register resets at the clock edge or has
no reset.

=======================================================  ========  ========  ========  ========  ========  ========
End, through the register                                1.4.1     1.4.2     1.4.2     1.4.1     1.4.2     1.4.2
                                                         115 MHz   first     now       130 MHz   first     now
=======================================================  ========  ========  ========  ========  ========  ========
``u_hub.u_gate_head``, ``u_seq.step_take``               -2.868    +1.546    +0.929    -3.871    +0.543    -0.074
``s_axi_rdata[11]``, lane 3's bank ``failed``            -0.652    +1.591    +1.611    -1.655    +0.588    +0.608
``hub_out_data[37]``, its output register                -0.339    +0.116    none      -1.341    -0.885    none
``u_seq.next_address[7]``, ``u_hub.head_data[115]``      -0.149    +0.332    none      -1.152    -0.671    none
trace buffer 3 ``A_BIST_DIN[0]``, ``u_mbist.cmd_data``   +0.030    +0.522    none      -0.973    -0.481    none
``iso_en`` into the hub                                  +0.122    +0.076    +0.448    -0.881    -0.927    -0.555
``tile_id[0]`` into the ring node and the sequencer      +0.159    +0.140    +0.289    -0.844    -0.863    -0.714
``hub_out_valid``, its output register                  +0.029    -         +0.362    -0.973    -         -0.639
=======================================================  ========  ========  ========  ========  ========  ========

The figures of the first release 1.4.2 are the worst of their class where the end itself passed (run rs1), and its
``hub_out_valid`` was not read on its own. Sign-off's
slack, clocks, electrical and goals groups at 115 MHz give the following: setup +1.278 ns, hold +0.095 ns, clock skew
0.348 ns, port register skew 0.240 ns, and every slew and load within its limit. Sign-off's equivalence proof of the
final netlist against the patched RTL copy (``tools/equivalence.sh`` with that copy as reference) ended EQUIVALENT.

3 Open
======

At 130 MHz the check still misses at the slow corner at ends of every reset, worst -0.714 ns from ``tile_id`` into the
sequencer. These registers keep an asynchronous reset, and their clock-launched paths into the other domain have less
slack than the reset's lag of 1.3 to 2 ns. The check stays a listed miss (tb/pending), and the tile is not signed off at
130 MHz for these paths. The reset edge run cannot tell whether ``hub_out_data``'s clear comes from its own reset or
from the probe slots behind it, so a patch without that reset would pass it too.
