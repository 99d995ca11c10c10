===============================================
Run rs1: paths launched by a reset's assertion
===============================================

Run rs1 is the first run of the reset assertion check (``make reset-assertion``, specification 20.4) on release 1.4.1,
with the scripts of commit 2471068. The development build's layout steps ran at 8 threads on commit a9ebb37, whose
layout inputs commit 2471068 keeps, and reproduced layout p15b and its metal-only change
(final DEF sha256 08c84a4e... for release 1.4 and 05e21eea... for release 1.4.1, as in run so16). The parasitics are
those of sign-off's extraction for each grade (``signoff run ... --only parasitics``), and the constraints the committed
ones. Three ECO designs on the routed tile followed. None routed, for a cause found afterwards, and the second, run again
with that cause removed, routed but still misses at both grades.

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

4 Open
======

The tile stays on layout p15b, and the check stays in ``make signoff`` as a listed miss (tb/pending). The repair needs a
new layout or an RTL change: reset trees built with the clock tree, so that each register that feeds another domain
sees its reset within its twin slack of its own clock, and more setup slack on the paths behind them, first the one from
``iso_en`` through clamp bit 0 to the hub's head register, whose clock-launched twin meets its goal by 1 ps at 130 MHz.
An ECO on release 1.4.1's database must set the routing layers again. Release 1.4's own layout, which has the same cells
and reset trees, was not checked separately.
