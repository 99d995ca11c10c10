===============================================
Run rs1: paths launched by a reset's assertion
===============================================

Run rs1 is the reset assertion check (``make reset-assertion``, specification 20.4) on release 1.4.1 and then on the
ECO designs that led to release 1.4.2. The development build's layout steps ran at 8 threads on commit a9ebb37 and
reproduced layout p15b and its metal-only change (final DEF sha256 08c84a4e... for release 1.4 and 05e21eea... for
release 1.4.1, as in run so16). The check ran with the scripts of commit 2471068, with the parasitics of sign-off's
extraction (``signoff run ... --only parasitics``) and the committed constraints. Three designs that gave the crossing
registers direct reset branches did not route, for a cause found afterwards, and the second, run again without it,
routed and still missed at both grades. A fourth design, which clocks the synchronizers ahead of their leaves, became
release 1.4.2 in seven runs (commit 327bc0d, final DEF sha256 4454ff7a...): it passes at 115 MHz and misses at 130 MHz.

1 Cause
=======

A domain reset asserts at a clock edge of its synchronizer. The change reaches the set and clear pins through the reset
tree and leaves each register through the set or clear arc, and a register of another clock or another reset samples it
at its next edge. Recovery and removal do not time that change, and neither does sign-off, whose timer leaves the arcs
out. With the arcs enabled, the worst path at 130 MHz, from the solver reset to the hub's head gate::

    0.00    2.53   u_rst_solver.stage_second$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    0.36    2.89 v u_rst_solver.stage_second$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.23    3.35 v u_rst_solver.u_bypass/X (sg13g2_mux2_2)
            ...    25 repair buffers of the solver reset
    0.42    7.75 v u_solver.u_seq.step_take$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
    0.64    8.40 v u_iso.g_bit[0].u_clamp/X (sg13g2_and2_2)
            ...
           11.37 v u_hub.u_gate_head.u_icg/GATE (sg13g2_slgcp_1)
           -3.37   slack (VIOLATED)

This path is from the router's own extraction; sign-off's gives -3.871 ns. The solver reset reaches ``step_take`` 4.80 ns
after the synchronizer's clock edge, while ``step_take``'s own clock arrives at 2.52 ns, within 10 ps of the
synchronizer's. The repair buffers were added for slew and load on a net whose only check is recovery, with 2.0 ns of
slack, so nothing held them short. The core reset reaches ``hub_out_data[37]`` after 2.17 ns through its designed tree
(specification 20.1.6), and the register port reset reaches ``iso_en`` after 1.25 ns.

2 Result on release 1.4.1
=========================

Every hold slack is positive, and at the fast corner so is every setup slack. The failing lines of the slow sessions::

    115_slow_func        solver_rst_n max other reset: -2.868 ns at u_hub.u_gate_head.u_icg/GATE
                         solver_rst_n max other clock: -0.652 ns at u_regs.s_axi_rdata[11]$_DFFE_PN0P_/D
                         core_rst_n max port: -0.323 ns at hub_out_data[37]
                         core_rst_n max other reset: -0.149 ns at u_solver.u_seq.next_address[7]$_DFFE_PN0P_/D
    115_slow_solver_off  core_rst_n max port: -0.339 ns at hub_out_data[37]
    130_slow_func        solver_rst_n max other reset: -3.871 ns at u_hub.u_gate_head.u_icg/GATE
                         solver_rst_n max other clock: -1.655 ns at u_regs.s_axi_rdata[11]$_DFFE_PN0P_/D
                         core_rst_n max port: -1.324 ns at hub_out_data[37]
                         core_rst_n max other reset: -1.152 ns at u_solver.u_seq.next_address[7]$_DFFE_PN0P_/D
                         core_rst_n max other clock: -0.161 ns at u_regs.s_axi_rdata[20]$_DFFE_PN0P_/D
                         axi_rst_n max other clock: -0.881 ns at u_hub.u_gate_head.u_icg/GATE
    130_slow_solver_off  core_rst_n max port: -1.341 ns at hub_out_data[37]
                         core_rst_n max other reset: -0.973 ns at u_trace.g_buffer[3].u_buffer.u_mem/A_BIST_DIN[0]
                         axi_rst_n max other clock: -0.844 ns at u_ring.u5_value[0][23]$_DFFE_PN0P_/D
                         core_rst_n max other clock: -0.074 ns at u_regs.s_axi_rdata[20]$_DFFE_PN0P_/D

Both bad inputs were caught: the arcs left out (``core_rst_n: no max path through the set and clear arcs``) and a
missing SPEF.

3 Repair attempts
=================

Each design ran as an ECO stage on release 1.4.1's routed database, in a variant of their own, with the ECO's
legalization and incremental routing. Each took the chosen registers' set and clear pins off their trees and joined
them to a new branch from the synchronizer's multiplexer: a ``sg13g2_buf_16`` beside it, then buffers at the centres of
groups of at most eight pins, separate for the solver and the always-on domain.

================================  ===================================  ===================================================
Design                            Registers branched                   Outcome
================================  ===================================  ===================================================
A: every register whose logic     1,111 pins: 856 core, 135 register   placed, 312 cells added or resized; the router
reaches another domain            port, 120 solver                     went from 242 to 10,263 violations and was stopped
B: every register on a path with  167 pins: 151 core, 4 register       77 cells, 55 nets; the router went from 40 to 16,
under 0.3 ns of setup at 130 MHz  port, 12 solver                      then to 2,500 to 7,600; run again to 30 minutes
(the router's extraction)                                              it ended at 15,677
C: as B, for the register port    16 pins: 4 register port, 12 solver  34 cells, 14 nets; the router went from 26 to 30,
and solver registers alone                                             then to 2,500 to 7,400 and was stopped after 15 min
================================  ===================================  ===================================================

In all three, most violations lay in one area of the north band, x 700 to 900 um and y 1,300 to 1,500 um, on Metal2 and
Metal3, on nets of the trace read side and the test distributions that the branches did not touch. Design C touched 14
nets and diverged there as well. The cause is in the database: release 1.4.1's metal-only change sets the routing
layers to Metal2 and Metal3 (``set_routing_layers -signal Metal2-Metal3``), and the block keeps them (``min 2 max 3``
read back at the start of the ECO), so every later ECO routes on two layers. Design B was run again with the flow's
layers set first (Metal2 to TopMetal1): 75 cells, 55 nets, and the router ended with 0 violations in 31 s. Sign-off's
extraction of that layout (``signoff run ... --only parasitics``) and the check gave the following figures, against
release 1.4.1.

=======================================================  ==============  ==============  ==============  ==============
End, through the register                                115 MHz, 1.4.1  115 MHz, B      130 MHz, 1.4.1  130 MHz, B
=======================================================  ==============  ==============  ==============  ==============
``u_hub.u_gate_head``, ``u_seq.step_take``               -2.868          -1.119          -3.871          -2.122
``s_axi_rdata[11]``, lane 3's bank flags                 -0.652          -0.399          -1.655          -1.402
``hub_out_data[37]``, then ``hub_in_ready``              -0.339          -0.321          -1.341          -1.322
``u_seq.next_address[7]``, ``u_hub.head_data[115]``      -0.149          -0.148          -1.152          -1.151
trace buffer 3 ``A_BIST_DIN[0]``, ``u_mbist.cmd_data``   +0.030          +0.283          -0.973          -0.720
``s_axi_rdata[20]``, ``u_mbist`` state                   +0.842          +0.835          -0.161          -0.168
``u_hub.u_gate_head``, ``iso_en``                        +0.122          -0.208          -0.881          -1.211
``u_ring.u5_value[0][23]``, ``tile_id``                  +0.159          +0.306          -0.844          -0.697
=======================================================  ==============  ==============  ==============  ==============

The branches gain up to 1.75 ns on the solver paths and move the core port miss from the output registers to
``hub_in_ready``, but design B still misses at both grades, and the register port branch makes ``iso_en`` later,
because its root buffer and wire add more than the four repair buffers that it replaces. A branch from the
synchronizer's output cannot win more than the tree behind it: the synchronizer's clock-to-output and the multiplexer
alone take about 0.6 ns, against 0.10 ns of twin slack on the ``iso_en`` path at 130 MHz. Design B's layout was not
signed off and its script was not committed.

Design E spends the trees' delay ahead of the registers' clock edge instead: the synchronizers' flops take their clock
from taps ahead of their leaves, and the solver's synchronizer moves beside ``u_clk_sw``, 130 um from ``step_take``.
It took seven runs, each routed clean, whose changes and results are given in the following table.

====  ====================================================  ========================================================
Run   Change                                                Result
====  ====================================================  ========================================================
E1    the three synchronizers' second stages 1.0 ns early,  stopped: on ``u_clk_sw``'s clock net the solver's flops
      the solver's synchronizer beside ``u_clk_sw``         have no ancestor net that leads further
E2    the solver's flops straight on ``u_clk_sw``'s clock   check at 115 MHz -0.021 ns at the hub's head gate, on
      net (1.7 ns early), its 32 clamp-feeding registers    chains of the smallest repeaters
      on a branch
E3    stronger repeaters, and a delay cell at each scan     check passes at 115 MHz; sign-off hold -0.82 ns at a
      input straight behind an early flop                   scan input behind a buffer
E4    delay cells at scan inputs found through buffers,     115 MHz slack passes; 130 MHz setup -0.157 ns from
      one for each 0.8 ns of lead                           ``iso_en``, whose rerouted ``aclk`` trunk delays the
                                                            tree
E5    the solver tree fed inside the fence, and tap         130 MHz setup -0.077 ns (the trunk still rerouted);
      buffers at the clock nets' drivers                    check at 115 MHz -0.218 ns, the solver's tap 1 mm from
                                                            its flops
E6    no tap on the ``aclk`` trunk, the core's lead 0.6     130 MHz slack passes; check at 115 MHz -0.098 ns on 20
      ns, the solver's tap beside its flops                 repeaters of the branch to ``step_take``
E7    the four branch pins within 300 um of the             check passes at 115 MHz and misses at six ends at 130
      multiplexer on one buffer beside it                   MHz
====  ====================================================  ========================================================

Design E7 is release 1.4.2 (``flow/reset_tree.tcl``, specification 20.4). It adds 54 repeaters, 7 scan delay cells and 278 hold
cells for removal, moves 5 cells and routes 91 nets again. Its figures, with the parasitics of its 115 MHz sign-off run, are given
in the following table with release 1.4.1's.

=======================================================  ==============  ==============  ==============  ==============
End, through the register                                115 MHz, 1.4.1  115 MHz, 1.4.2  130 MHz, 1.4.1  130 MHz, 1.4.2
=======================================================  ==============  ==============  ==============  ==============
``u_hub.u_gate_head``, ``u_seq.step_take``               -2.868          +1.546 (2)      -3.871          +0.543 (2)
``s_axi_rdata[11]``, lane 3's bank flags                 -0.652          +1.591 (3)      -1.655          +0.588 (3)
``hub_out_data[37]`` (``[38]`` in 1.4.2)                 -0.339          +0.116          -1.341          -0.885
``u_seq.next_address[7]``, ``u_hub.head_data[115]``      -0.149          +0.332          -1.152          -0.671
trace buffer 3 ``A_BIST_DIN[0]``, ``u_mbist.cmd_data``   +0.030          +0.522          -0.973          -0.481
``s_axi_rdata[20]``, ``u_mbist`` state                   +0.842          +1.362          -0.161          +0.359
``u_hub.u_gate_head``, ``iso_en``                        +0.122          +0.076          -0.881          -0.927
``u_ring.u5_value[0][23]``, ``tile_id``                  +0.159          +0.140          -0.844          -0.863
=======================================================  ==============  ==============  ==============  ==============

(2) and (3): in release 1.4.2 these ends pass, and the figure is the solver reset's worst end of that class,
``u_ring.collect1[20]`` through ``u_tree.probe_row[2]`` and ``s_axi_rdata[20]`` through ``u_seq.busy``. Every hold
slack is positive, at least 0.375 ns at the fast corner.

4 Open
======

At 130 MHz release 1.4.2 misses at six ends of the register port and core resets, so the tile is not signed off at
that grade for these paths, and the check stays in ``make signoff`` as a listed miss (tb/pending). The register port
reset's lead would need a tap on the ``aclk`` trunk, which delayed the ``aclk`` tree, and a larger core lead than 0.63 ns
was not tried. The repair there needs a new layout that builds the reset trees with the clock tree, or more setup slack
on the path from ``iso_en`` through clamp bit 0 to the hub's head register. Releases 1.4 and 1.4.1 were not repaired,
and release 1.4's own layout, which has the same cells and reset trees as release 1.4.1, was not checked separately.
