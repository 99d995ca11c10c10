==========================================================
Run bc1: release 1.1 ECO bist_compared on the routed tile
==========================================================

Release 1.0 reports a macro as passed when no compare failed, so a macro whose test commands never arrive reads as passed.
Release 1.1 adds a sticky ``compared`` register to each bank and trace wrapper (specification, section 17.3). This run
records the failing case on release 1.0, the ECO on the released routed database, its trial layouts, and the sign-off run
of the ECO configuration on the final ECO layout. All runs were made in the working checkout at 8 threads, beside the
folder of the locked limits.

1 Failing case on release 1.0
=============================

The patched second testbench holds one wrapper's command valid low from time 0, inside the wrapper (bank: ``valid_1``,
trace buffer: ``access_a``, ``access_b`` and ``check_issued``). A force on the wrapper's input port was tried first. It
acted on one wrapper in Verilator, but in the four-state simulator it spread to every wrapper on the shared net (lane 2
held: MBIST_STATUS 0x00000002, every bank bit low). On the released RTL both runs fail, because the unreached macro reads
as passed::

    ERROR bank test, lane 2 faulty, read offset 0 gave MBIST_STATUS 0x00000f02, expected 0x00000b02
    ERROR memory test, buffer 3 faulty gave MBIST_STATUS 0x003f0f02, expected 0x00370f02

On the patched RTL both pass in both simulators (0x00000b02 at both ``aclk`` phases, 0x00370f02), the three released
fault runs give their released values, and the eleven runs of the main testbench pass. ``make bist_compared-unreached``
runs the two cases on the patched RTL, and ``make bist_compared-unreached-bad`` runs them on the released RTL, where each
must fail (both caught).

The two runs are not in the ECO configuration's ``[[extra_bench]]``. Sign-off's mutant check runs every extra bench on a
flattened netlist in which the wrappers' internal signals do not exist, so with no mutant on, the runs fail ("test
commands held off in 0 wrappers, expected 1") and the mutant check ends in ERROR. With the three released runs only, the
mutant check of the ECO configuration passed with 29 of 30 and 18 of 20.

2 ECO
=====

``make bist_compared`` copies the released layout (flow variant ``eco``, hold-repaired) into the variant
``bist_compared`` and runs flow/bist_compared.tcl. For each of the ten wrappers the script finds the fail register by
name and its compare strobe and clear by the registers that drive them, seen through buffers. It adds the cells of the
specification's table, stitches the new register into the scan chain ahead of the fail register, and connects clock,
reset and scan enable to the fail register's nets or to the nearest net of the same buffer tree with room under the
fanout limit of 8. The bank clear net ``u_mbist.bank_clear`` already drove 8 loads, so the four new bank loads get one
``sg13g2_buf_1``. Fill is taken out, the new cells are placed with every other cell locked, and fill is placed again.
The fill differs from the released layout only around the new cells (134 fill cells gone, 80 new). The 97 nets whose pins
changed lose their wires and are routed again. The stage takes under half a minute. The new cells' places, the strobe and
clear nets found and the slack at each new register's inputs are written to bist_compared.rpt in the variant's reports folder.

The trial layouts are given in the following table. Nets moved is the number of existing nets whose wiring changed
although their pins did not (DEF against DEF), that is, the router's moves of neighbouring wires.

=====  =======================================================  ==========  ==================================================
Trial  Change                                                   Nets moved  Result
=====  =======================================================  ==========  ==================================================
1      first script                                             153         equiv, structure, crossings, frozen and rtl give
                                                                            ERROR: a new cell and a new net shared a name,
                                                                            which the netlist reader refuses
2      new nets renamed                                         153         equiv 6,655 registers, rtl, structure, crossings
                                                                            pass; frozen fails on the 10 new clock sinks;
                                                                            setup +0.1704 ns (goal +0.171)
3      global route accepts congestion, clock nets routed       153         the same nets moved as in trial 2
       first in detailed routing
4      global route with unlimited capacity                     217         five clock nets moved, left
5      rerouted nets kept on Metal2 to Metal4                   188         setup +0.181 ns, hold +0.042 ns
6      trial 5 without the clock nets routed first              188         DEF equal to trial 5, kept
=====  =======================================================  ==========  ==================================================

In trial 2 the worst setup path was the one of release 1.0 (trace buffer 3 ``B_DOUT[23]`` to its ``clk`` read register),
10.7 ps worse. Its launch clock arrived 11.7 ps later because the ``aclk`` trunk net ``clknet_11_2_0_aclk`` had been
rerouted around a new wire on Metal5 and TopMetal1, and its load rose from 36.1 to 43.8 fF::

    release 1.0  1   36.1233    0.0478    0.1304    1.1827 ^ clkbuf_11_2_0_aclk/X (sg13g2_buf_8)
    trial 2      1   43.8068    0.0534    0.1335    1.1861 ^ clkbuf_11_2_0_aclk/X (sg13g2_buf_8)

Keeping the rerouted nets below Metal5 left that trunk as released. The router still moves wires of 188 nets beside the
new ones, three clock nets among them (``clknet_10_2_0_aclk``, ``clknet_23_3_0_clk``, ``clknet_24_7__f_clk``), and the
input nets ``hub_in_data[62]``, ``[63]`` and ``[67]``.

3 Sign-off of the ECO configuration
===================================

The whole sign-off run of signoff/mullein_hil_bist_compared.toml on the final ECO layout (commit 64db915, whose ECO
script makes the layout of trial 6) took 38 minutes, DRC 37 of them. Every check passed but the record check, which
has no row for the new configuration until a run records one, and the rebuilt check had no view listed yet::

    PASS  frozen       7 of 7 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  rtl          7 of 7 items passed, 691 s
    PASS  drc          3 of 3 items passed, 2256 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mullein_hil-bist_compared: run once with --record, and commit it
    SIGNOFF FAIL mullein_hil-bist_compared (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen check passed every item: no port, pin, pin order, outline or placed cell changed, and the clock tree changed
only by the ten new sinks, which the configuration excepts. Fill is not counted by its placement item. The goals of the
configuration are given in the following table with their results.

==================  ===========  ======  ===========================================================================
Goal                Bound        Result  Note
==================  ===========  ======  ===========================================================================
cells_moved         at most 0    0
cells_removed       at most 0    0
cells_added         at most 44   41      ten registers, 30 gates and one buffer, as planned
nets_rerouted       at most 300  281     97 nets routed again by the script, 41 new ones and the router's moves
setup_slack_ns      at least     +0.181  release 1.0 minus 10 ps
                    0.171
hold_slack_ns       at least     +0.042  release 1.0 minus 10 ps
                    0.032
==================  ===========  ======  ===========================================================================

The goals were set from the plan after trials 1 to 5. The planned count of nets did not include the router's moves of
neighbouring wires, which the trials showed (150 to 220), so the bound of 300 holds them with a small allowance.

The figures of release 1.0 (run so5) and of this run are given in the following table.

==================================  ============================  ============================
Figure                              Release 1.0 (so5)             Release 1.1 (bc1)
==================================  ============================  ============================
Setup, func and solver_off, slow    +0.181 ns                     +0.181 ns
Setup, shift, slow                  +14.099 ns                    +14.088 ns
Hold, every mode, fast              +0.042 ns                     +0.042 ns
Total negative slack                0                             0
Placed cells                        54,187                        54,228
Cell area                           853,982 um2                   854,860 um2
Nets routed again                                                 281
Clock skew, slow                    0.261 ns                      0.293 ns
Port register skew, clk, slow       0.186 ns                      0.209 ns
IR drop VDD_AON, VDD_SW, VSS        0.205, 0.350, 0.231%          0.205, 0.350, 0.231%
Power, workload                     50.54 mW                      50.60 mW
DRC, LVS                            0, 11 of 11                   0, 11 of 11
Lines, branches                     99.4%, 98.4%                  99.4%, 98.4%
Mutants (both testbenches)          29 of 30, 18 of 20            29 of 30, 18 of 20
==================================  ============================  ============================

The skews moved. The latest ``clk`` port register (``u_hub.entry_data[98]``) is clocked 23 ps later (2.697 to
2.720 ns), which took the port register skew from 0.186 to 0.209 ns (limit 0.5 ns), and the clock skew rose by 32 ps in
the same way. The timing models show the same 32 ps in their clock insertion (section 4). The ``clk`` nets that the
router moved beside the new wires (section 2) are the likely cause. The path to that register was not traced in this
run, and no slack item moved by more than 11 ps. Run bc2 later traced the rise to the new register of trace buffer 2,
which this layout connects to a branch net of the clock tree, and not to the router's moves; the ECO script was changed
there, and this layout was replaced. The power rose by 0.06 mW with the ten registers and their gates.

The project's own checks ran on the ECO'd layout and its netlist (``make checks checks-bad`` with the ECO's layout,
7.3 minutes): floorplan 41 targets, isolation 17, power intent 4, the four-state solver-off and reset runs, the memory
test of all ten macros and the scan flush all pass, and all 25 bad inputs are caught. The chains hold 560, 560, 561, 561,
562, 560, 560, 560 and 560 solver flops, 731 and 724 always-on ``clk`` flops and 155 ``aclk`` flops. The memory test's
planted faults now agree with the pass bits: with bank 1's commands lost, MBIST_STATUS reports bank 1 not passed and its
marker word is left, where release 1.0 reported every macro passed and only the marker showed it. With trace buffer 2's
commands lost, both releases report it.

4 Views of release 1.1
======================

``make bist_compared-views`` built the views from the ECO'd layout in 98 s, and ``make bist_compared-views-checks``
passed: the LEF check 15 of 15 with both bad inputs caught, and the models against flat timing over 204 rows, with a
largest difference of 3.5 ps (func slow, clock-to-output at ``scan_out[0]``) and the bad input caught. The LEF and the six
models are committed under views/1.1. Against release 1.0's committed views:

- The LEF differs only in the antenna figures of ``hub_in_data[58]`` and ``hub_in_data[67]`` (for example the Metal5
  area ratio of ``hub_in_data[67]`` from 60.0 to 69.8), whose nets the router moved. Pins, obstructions and supplies are
  unchanged.
- The models have the same pins and arcs. Every table value is within 1% or 0.5 ps of 1.0's except the clock insertion
  of ``clk``: the latest insertion is 32 ps later at the slow corner (2.645 to 2.678 ns), 20 ps at the typical one, and
  the earliest is 23 ps earlier at the fast one (1.067 to 1.044 ns). The moved ``clk`` nets above are the likely cause,
  which this run did not trace further (run bc2 found the cause in the branch net that section 3 names). The comparison was made by a scratch script over each table's values, which is not
  part of the repository.

5 Record and release bars
=========================

Sign-off compares releases with the record, which it writes only in a run of its own. A run with ``--record`` of every
check but DRC (10 minutes, same build, after views/1.1 was committed) ended SIGNOFF PARTIAL with 30 checks passing,
rebuilt 7 of 7 among them, and wrote the 14 rows of ``mullein_hil-bist_compared`` in runs/signoff.csv. The release bars
(``signoff run ... --release``, 12 minutes) then passed on the same build::

    PASS  drc          3 of 3 items passed, 691 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mullein_hil-bist_compared: 32 passed; not applicable: levels, faults

At a release only the main testbench counts: 98.95% of lines, 97.88% of branches, 29 of 30 mutants and 16 of 20 in control
logic (release 1.0: 27 of 30 and 16 of 20, from another draw of the unpatched RTL).

6 Not run
=========

``make signoff`` from a clean checkout for both configurations was not run, so the release bars above rest on the working
build and release 1.1 is not released. After release 1.0's settings moved into the shared file, its configuration was run
only with lock, rebuilt, structure, crossings, power, sdc and ir on the released layout, which all passed (the feed points
and modes now come from the shared file). The timing and power records (``make timing-record``, ``power-record``) were not made for the ECO'd layout.
