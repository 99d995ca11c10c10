==========================================================
Run so5: make signoff from a clean checkout (b0252d9)
==========================================================

``make signoff`` ran in a fresh clone of commit b0252d9 beside the folder of the locked limits, with an empty build folder
and the flow at 8 threads: synthesis, floorplan, placement, clock tree, routing, the ECO and the views (4 minutes), then the
whole sign-off run, the project's own checks with their bad inputs, the view checks and the timing and power records. It
took 55 minutes (3,284 s, with a CI run beside it for 8 of them) and ended with exit 0. DRC took 38 of those minutes.

The final DEF equals that of layout f4 byte for byte (sha256 ``4db5e237...``, the layout named in the headers of the
committed views), so every layout figure is that of f4. The verdict was::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  drc          3 of 3 items passed, 2287 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mullein_hil: 31 passed; not applicable: frozen, levels, faults

The limits are the locked ones with the four-lane step bound (161 cycles) and the die area bound (3,420,000 um2), and
signoff/pending holds no row.

Timing
======

The worst slack of each mode is given in the following table (ns). Every slack item passed, so the total negative slack is
0 in every mode and corner.

==========  ======================  ======================  =========================================================
Mode        Setup, slow             Hold, fast              Worst setup path
==========  ======================  ======================  =========================================================
func        +0.181                  +0.042                  trace buffer 3 ``B_DOUT[23]`` to its ``clk`` read register
solver_off  +0.181                  +0.042                  the same
shift       +14.099                 +0.042                  ``s_axi_araddr[0]`` to ``u_regs.s_axi_rdata[9]``
==========  ======================  ======================  =========================================================

No margin was given away against run so3. ``make timing-record`` on this run's own parasitics gave the tables of run t1
line for line. The five worst paths of each mode with what limits them, the insertion delays and the port register skew
are given there and are repeated here in short.

- Setup, slow: func +0.181, +0.242, +0.296, +0.300 (trace buffer read access of 6.93 to 6.98 ns on ``aclk``, captured on
  ``clk``) and +0.303 (``hub_in_valid``, hub port budget). solver_off +0.181, then the hub paths at +0.191, +0.246 and
  +0.279 with +0.242 between. shift +14.099 to +14.753 (register port budget).
- Hold, fast: +0.042, +0.062 and +0.071 at trace buffer write addresses (SRAM hold of 0.31 to 0.32 ns), +0.076 at
  ``s_axi_wdata[3]`` (register port at 0 ns outside) and +0.078 at a bank's data input (SRAM hold 0.28 ns), in every mode.
- Insertion delay, slow: ``clk`` 2.528 to 2.701 ns at the always-on registers and 2.440 to 2.514 ns behind ``u_clk_sw``,
  ``aclk`` 2.629 to 2.656 ns. Fast: 1.087 to 1.141, 1.124 to 1.180 and 1.123 to 1.152 ns.
- Port register skew, slow: ``clk`` 0.186 ns from the mean of 2.510 ns over 423 registers, ``aclk`` 0.018 ns over 149.
  Sign-off's clocks check measured the same (limit 0.5 ns).

Other figures
=============

The main figures of the run are given in the following table.

=============================  =======================================================================================
Figure                         Value
=============================  =======================================================================================
Electrical                     28 of 28 items (slew, capacitance, fanout)
Clock skew, ``clk``, slow      0.261 ns
Static IR drop                 ``VDD_AON`` 0.205%, ``VDD_SW`` 0.350%, ``VSS`` 0.231% (limit 1.6%)
Power, workload                50.54 mW (``VDD_AON`` 12.76, ``VDD_SW`` 37.78, ``make power-record``)
Always-on power, solver off    11.65 mW (``make power-record``)
Cells                          42,425 synthesized, 40,169 logic, 54,187 placed
Areas                          die 3,419,600 um2, core 3,338,300 um2, cells 853,982 um2
Coverage                       99.4% of lines, 98.4% of branches (98.9% and 97.8% by the main testbench alone)
Mutants                        29 of 30 and 18 of 20 (27 and 16 by the main testbench alone); survivors 30, 98, 108
Step                           156 cycles (goal at most 161)
=============================  =======================================================================================

The workload power rose from 50.41 mW (run so3) to 50.54 mW, because the testbench of this commit drives the workload run
with other data. The record check allows 2% and passed, so runs/signoff.csv was not renewed.

Own checks
==========

Every own check passed on the final layout and netlist: floorplan (41 targets), isolation (17), power intent (4), the
four-state run with the solver outputs unknown, the four-state run after reset, the memory test of all ten macros, the scan
chains (14 targets) and flush, the LEF check (15 targets) and the model comparison (204 rows, largest difference 3.5 ps).
All 30 bad inputs were caught, each with its expected failing line.

Not run
=======

The gate-level runs of sign-off run the main testbench only, not the second one. The density rules were left out of DRC,
and the inside of the SRAM macros is the kit's.
