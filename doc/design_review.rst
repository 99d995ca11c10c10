==========================================
mullein-hil design review
==========================================

1 Findings
==========

The plan was reviewed against the requirements before any design work, by working concrete cases through it. Each finding
below gives the failing case, its severity, the fix, the test or run that covers it and its state. R13 was found after
release 1.0 and is fixed in release 1.1 (specification, section 17.3). Section 3 holds the review of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - R1
     - Reloading the configuration at power-up while ``iso_en`` = 1 was refused, and clearing ``iso_en`` first let steps
       start on an unloaded matrix.
     - high
     - ``solver_run`` (reset 0) gates step start and ``hub_in_ready``. Power-up loads the configuration unclamped and idle,
       then sets ``solver_run``. SLVERR also while ``solver_clk_en`` = 0 or the core domain is in reset.
     - testbench ``power``
     - passes (bench run ``power``, sign-off so3)
   * - R2
     - With ``hub_out_ready`` low for three steps, step n+3 overwrote probe word n+2 in the hub.
     - high
     - A step starts only with room in the hub for a whole probe word.
     - testbench ``backpressure``
     - passes (bench run ``backpressure``, sign-off so3)
   * - R3
     - A registered ``hub_out_ready`` duplicated or dropped words.
     - medium
     - ``hub_out_ready`` and ``hub_in_valid`` are same-cycle load enables with buffer trees under the pins. Only
       ``hub_in_ready`` is registered.
     - protocol assertions in the testbench, slow-corner timing from both pins
     - passes (assertions in every run, setup and hold in func at every corner, sign-off so3)
   * - R4
     - Capture ignored the stamp, so a phase of 40 to 70 cycles between tiles gave no lag or a two-step lag.
     - medium
     - Words carry the step stamp, and a step loads u4 and u5 only from words stamped one step earlier and waits for them.
     - testbench ``ring``, offsets -100 to +100 cycles
     - passes (bench run ``ring``, offsets -100 to +80 cycles, sign-off so3)
   * - R5
     - Shifting through scanned reset synchronizers and ``solver_rst`` reset whole chains mid-shift.
     - high
     - With ``test_mode`` set every internal reset comes from its pin through a multiplexer.
     - scan shift simulation, 0011 flush through all twelve chains
     - passes (own scan flush of all twelve chains on the final netlist, run so3)
   * - R6
     - A bank test with the solver off read clamped fail bits as pass, and a test started mid-step broke the BIST_EN rule
       and overwrote the matrix.
     - medium
     - Bank test refused unless powered, unclamped and idle. Quiet cycle around BIST_EN changes. Active-high pass bits.
     - testbench ``mbist``, memory test on the final netlist, one faulty memory model
     - passes (bench run ``mbist``; own memory test of all ten macros on the final netlist, caught with a stuck bit in
       bank 2 and in trace buffer 4, a port B read fault in trace buffer 1 and an untested bank, run a1)
   * - R7
     - Eight chains of at most 800 flops could not hold about 6,400 flops.
     - medium
     - Twelve chains, nine solver, two always-on ``clk`` and one ``aclk``, at most 800 flops each.
     - floorplan and scan check after stitching
     - passes (floorplan check of the final layout: twelve chains, longest 725 flops, run so3)
   * - R8
     - An element table of three entries a lane left elements 12 and 16 without a table at LANES = 4 or 5.
     - medium
     - Table depth ceil(18 / LANES), indexed by slot.
     - testbench ``workload`` and the model at LANES = 4 to 8
     - all eleven bench runs pass at LANES 4 to 8 with watchdogs derived from K (package default changed in a scratch
       copy), step cycles 24K + 12 at every LANES (run lanes-bench)
   * - R9
     - A trace read of the entry written in the same cycle returned undefined data.
     - medium
     - Address compare in ``u_trace``, the read returns the new value.
     - testbench ``trace``, assertion in the trace wrapper
     - passes (bench run ``trace``, same-edge reads on all six buffers, race-free in both simulators, run b2)
   * - R10
     - About 400 to 580 nets cross the always-on strip against about 500 vertical tracks in two channels.
     - high
     - Wide buses on TopMetal1 over the trace rows, row 2 multiplexer and test expansion in the south band, compact memory
       test commands.
     - global route overflow per layer, count of crossing nets
     - routed with 0 router violations; global-route overflow over the trace rows and channels in runs p3 to e1
   * - R11
     - Abutted trace rows put Metal2 0.06 um apart (rule 0.21 um) and NWell 0.01 um apart (rule 0.62 um).
     - high
     - At least one row height (3.78 um) between the rows under a hard placement blockage.
     - DRC on the first GDS, floorplan check
     - passes (sign-off DRC on the GDS of so3, 0 violations)
   * - R12
     - The cell estimate of 29,500 was too low for three 16 x 24 multipliers a lane without a full-adder cell.
     - medium
     - Shared history multiplier, estimate about 34,000, LANES set from the first synthesis.
     - first synthesis at LANES = 4 to 8
     - decided by run s1-lanes, LANES = 4
   * - R13
     - Test commands that never reach one wrapper (its command valid or BIST enable held low by a broken net, a stuck
       gate or a wrong hookup) make no compare, and release 1.0 reads that macro as passed, like a tested good macro.
     - medium
     - ECO of release 1.1. A sticky ``compared`` bit in every bank and trace wrapper, set by every compare and cleared at
       test start, so pass = done and compared and not failed.
     - second testbench runs bank lane 2 and trace buffer 3 unreached, own check on the patched RTL, sign-off
       equivalence and RTL check of the ECO configuration
     - passes on release 1.1 in both simulators, and fails as it must on release 1.0. Equivalence (6,655 registers) and
       RTL check pass (run bc1), and the whole sign-off of both releases passes from a clean checkout (run so8)

2 Second review cases
=====================

Six cases were settled after the fixes above, each as a rule of the specification (section 15).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 16 13

   * - Id
     - Case
     - Severity
     - Rule
     - Covering test or run
     - State
   * - S1
     - A coupled tile running ahead could overwrite a captured word before it was used.
     - medium
     - Two entries a source tile, selected by stamp bit 0, and ``couple_mask`` symmetric so the lead is one step at most.
     - testbench ``ring``, model
     - passes (bench run ``ring``)
   * - S2
     - A bank test after loading destroyed the matrix.
     - medium
     - The bank test runs before the configuration is loaded.
     - testbench ``power`` and ``mbist``
     - passes (bench run ``mbist``: bank test, reload, run)
   * - S3
     - An asynchronous assertion of ``aresetn`` changed ``clk`` inputs between edges, and a partial probe word outlived
       isolation.
     - medium
     - Resets asserted and released at their own clock edges. A partial probe word is discarded when ``iso_en`` is set or
       the solver enters reset.
     - testbench ``reset_axi`` and ``reset_both``
     - passes (bench runs ``reset_axi`` and ``reset_both``)
   * - S4
     - An indirect access during a step or a bank test could disturb it.
     - medium
     - SLVERR unless ``solver_run`` = 0, ``solver_idle`` = 1, no bank test and the power conditions hold. Steps do not
       start during a bank test.
     - testbench ``registers`` and ``mbist``
     - passes (bench runs ``registers`` and ``mbist``)
   * - S5
     - A tile never configured removed words of tile 0.
     - medium
     - Removal and injection only while ``ring_enable`` = 1, which resets to 0. A tile leaves its partners'
       ``couple_mask`` before its register port is reset and rejoins after it sets ``ring_enable`` again.
     - testbench ``ring``, model, directed port reset with a word on a closed ring
     - passes (bench run ``ring``: no capture and no hang with the host rule, run b1)
   * - S6
     - The history update truncated while the row scale rounded.
     - low
     - Round half up before the shift in both.
     - model check against the network case
     - settled in the model, passes

3 Release 1.2 clock gating
==========================

The plan for release 1.2 (clock gating for power) was reviewed in two rounds. The first read the requirements and the
plan and found P1 to P3, which were fixed in the plan before the specification was written. The second read only the
requirements and the new section 18 of the specification before any RTL was written, and found G1 to G9. Each finding is
given below with its covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - P1
     - Registers with different load conditions behind one gate lost their multiplexers, so every probe slot took every
       probe row, every history slot the last history, and the tree stages moved once a row.
     - high
     - A multiplexer goes only where every flop behind the gate loads on exactly the same condition. A register of 16 or
       more flops with its own condition gets its own gate (section 18.1).
     - testbench ``workload``, ``network`` and ``registers`` on the RTL and on the final netlist (sign-off's bench and
       gatesim), sign-off equivalence
     - passes: every run of the locked testbench on the RTL (sign-off bench in runs so9 and so10); netlist runs (gatesim) and equivalence in runs so9 and so10
   * - P2
     - Lane pipelines gated by "step active" froze row 17 in the turnaround, configuration read-back and the bank memory
       test read through closed gates, and the first step after ``solver_run`` ran on reset sources.
     - high
     - Stages enabled by the registered valid of the stage before, set by any bank read. The sources' enable holds the
       source-load and step-start strobes (section 18.5.3).
     - testbench ``workload`` (back to back), ``power`` (power-down, power-up with read-back, first step), ``mbist``
     - passes: the same runs, bit-exact against the model
   * - P3
     - A hub input gate enabled by "entry free" stays open with the solver off and costs about 0.6 mW of the 4.0 mW goal.
     - medium
     - The hub input gates are enabled by the registered ``hub_in_ready`` (section 18.6.1).
     - solver-off power record by gate, hub protocol assertions with random valid and ready
     - passes: the four hub input gates have an enable duty of 0 with the solver off and draw about 2 uW each with their registers (power record of layout g19, run so10)
   * - G1
     - The solver-off estimate of 2.5 mW summed only flop clock pins, gates and clock trunks, and left out the rest of
       release 1.1's 4.35 mW outside the flops.
     - medium
     - Section 18.7 carries every term. The figure is measured, not estimated, by the solver-off power record.
     - solver-off power record of the final layout, with its limit of 4.0 mW
     - passes: 3.50 mW against 4.0 mW (power record of layout g19 in run so10, its limit line PASS)
   * - G2
     - Assertions written from load conditions cannot check registers that lost their multiplexer or never had one, so an
       enable one cycle late passes every assertion.
     - medium
     - Those groups are asserted at the point of use (the gate was open at the edge that had to load the value) or against
       a copy of the release 1.1 register (sections 18.5.9 and 18.6.7). Sign-off faults swap single enables.
     - RTL assertions in every testbench run, sign-off faults of signoff/mullein_hil.toml
     - assertions in the RTL pass in every testbench run; the three faults are caught by sign-off's faults check of runs so9 and so10
   * - G3
     - With ``test_mode`` as the test enable the gates are open in capture, so a stuck enable or latch cannot be seen by
       scan.
     - medium
     - None. The plan of release 1.2 fixes ``test_mode`` as the test enable, open in shift and capture. The enable cones and latches
       are a known loss of scan coverage.
     - none
     - open, listed in the README
   * - G4
     - The argument that every latch is defined after reset covered ``clk`` and ``aclk`` only, not the solver gates behind
       ``u_clk_sw``.
     - medium
     - The stopped solver clock rests low, so every solver latch is transparent and follows an enable held by
       ``solver_rst`` (sections 18.4 and 18.5.7).
     - four-state run of the testbench's power run on the final netlist (own check ``sim-power``, with a cut gate enable
       as bad input)
     - passes on the netlists of layouts g13, g16 (run so9) and g19 (run so10); the cut enable is caught
   * - G5
     - Enables that cross the solver boundary or come from ``aclk`` lose up to 1 ns against the multiplexer selects they
       replaced, and the plan claimed 6 ns of margin for all.
     - medium
     - The crossing enables are listed (sections 18.5.6 and 18.6.8), and the timing record lists each gate's enable slack
       with the crossings marked.
     - sign-off slack, timing record of the final layout
     - passes: every gate enable has at least 3.19 ns of setup slack, the crossing ones at least 4.60 ns (timing record of layout g19, run so10)
   * - G6
     - The OCV term of the enable budget counted one side only.
     - low
     - 0.21 ns, budget 7.17 ns (section 18.2).
     - text
     - fixed
   * - G7
     - ``probe_row`` drives enables but is gated, and several enables are deeper than one gate level.
     - low
     - Rules reworded: an enable register is ungated or loads at every edge at which its enable term rises, and enables
       are short decodes checked by sign-off's setup check (section 18.1).
     - sign-off slack
     - passes: no path misses setup or hold in any mode (layout g19, run so10)
   * - G8
     - The hub slot words and ``write_pointer`` were marked as having had no multiplexer.
     - low
     - Marked "removed" (section 18.6).
     - text
     - fixed
   * - G9
     - Three section titles continued the text above them.
     - low
     - Blank lines added. The specification builds without a warning in docutils.
     - docutils build of doc/
     - fixed

4 Release 1.3 speed grade at 130 MHz
====================================

The plan for release 1.3 was reviewed before the specification was written, and found H1 (the turnaround bound) and H2
(the memory test reads of the trace buffers at 7.692 ns). Section 19 of the specification was then read against the
plan, the RTL of release 1.2 and the locked testbenches before any RTL was changed, by working concrete cases cycle by
cycle, and found H3 to H10. Each finding is given below with its covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - H1
     - The 17-cycle turnaround from a step's last coefficient read (t0) to the next step's first product in an
       accumulator (t0 + 17) already used the whole bound. The five cycles between 156 and 161 are step length, so a
       register added anywhere in the loop would move the first accumulate to t0 + 18, and neither the step-length goal
       nor the testbench's step count would see it.
     - high
     - No stage is added in the loop (section 19.8). Any later stage there is paid for by starting the next step
       earlier. Assertions hold last read to first accumulate at 17 cycles or fewer.
     - assertions of section 19.8 in every testbench run; workload run bit-exact against the model
     - passes: the four turnaround assertions in every run of the testbench (sign-off bench of runs l4f, tp1 and so12;
       workload run 199 bounds checked), five turnaround faults caught (specification 19.8)
   * - H2
     - The memory test reads of the trace buffers run on ``clk`` (6.95 ns late-derated clock-to-output), and a compare
       behind the read select one ``clk`` period later missed setup by about 0.8 ns on 6 x 32 endpoints at 7.692 ns.
     - medium
     - Two-cycle capture of every trace macro read, with the select inside the two cycles, and no port reading in the
       cycle after its own read (section 19.6).
     - sign-off setup at 130 MHz on the ``read_data`` endpoints (timing record); memory test runs of both testbenches
       on the RTL and the final netlist with their bad inputs
     - passes: sign-off setup at 130 MHz on the ``read_data`` endpoints (run tp1, worst setup +0.428 ns over the tile),
       the memory fault testbench's trace runs and the testbench's ``mbist`` run on the RTL, and the gate-level runs on
       layout l4 (run l4f)
   * - H3
     - The capture stage moved every step one ``clk`` later after its hub handshake, so the testbench's trace collision
       sweep, which computes the colliding read from 6 K + 15 cycles, would see each switch one offset late.
     - high
     - The head register loads the capture register directly when the entry is empty, so handshake to head stays 2
       cycles and the probe word 6 K + 15 (section 19.3).
     - testbench ``trace`` (collision sweep, all six buffers, both ``clk`` phases); hub assertions
     - passes: testbench ``trace`` with all six probes at the release 1.2 offsets (sign-off bench of runs l4f, tp1 and so12)
   * - H4
     - An empty cycle after every trace test read made each trace phase 7,680 cycles long, and the memory test then
       outlasted the 3,216 status reads that the memory fault testbench allows (release 1.2 finishes at read 3,208).
     - high
     - No empty cycle. The last March element, the only one with back-to-back reads, alternates the port on
       consecutive reads in a trace phase, so the length stays 5,120 cycles a phase (section 19.6).
     - memory fault testbench ``trace`` and ``bank`` runs; testbench ``mbist``
     - passes: the memory fault testbench's trace runs reach done at status read 3,208 of 3,216, as in release 1.2
   * - H5
     - The worst path of run base130 (-0.750 ns) seemed to lie outside the four path classes.
     - medium
     - Sign-off's timer reads the hub input class 0.06 ns worse than the project's session on the same layout and
       parasitics, and names ``hub_in_valid`` to ``u_hub.entry_data[72]``, a hub input path (section 19.2).
     - path classes of run base130
     - fixed
   * - H6
     - The clock tree was given as goals without its derivation from the sink map, although the budgets of section
       19.1 rest on it.
     - medium
     - Derivation in section 19.12 from the sink map of the first release 1.3 placement.
     - tree-stage and sign-off clock figures of the release 1.3 layout
     - fixed: section 19.12 and run records k7 and tn1
   * - H7
     - The two-cycle exception was written on ``clk`` alone, and a hold multiplier without ``-end`` moves the check by an
       ``aclk`` period on register port reads.
     - low
     - ``set_multicycle_path 2 -setup -end`` and ``1 -hold -end`` through the trace macros' outputs to their own
       wrapper's ``read_data``, for launches on both clocks (section 19.9).
     - sign-off exceptions and sdc checks at both grades
     - passes: sign-off exceptions and sdc checks at both grades (runs l4f, tp1 and so12), 192 setup and 192 hold paths
       matched; the timing record checks the B_CLK to B_BIST_CLK offset
   * - H8
     - The new always-on gate enables left out the domain's reset term that section 18.6.10 requires.
     - low
     - ``~rst_n`` in every new enable.
     - four-state runs of the testbench
     - passes: gate-level runs of sign-off from random and all-ones starts on layouts l4 and tp1 (runs l4f and so12)
   * - H9
     - The interface text said ``hub_in_ready`` falls for one cycle while one word is held; with the new rule it
       alternates, and the capture flops clock in every cycle with the buffer empty.
     - low
     - Interface text corrected, power estimate given for the workload only.
     - text; power record
     - fixed (interface section 1, specification 19.11)
   * - H10
     - Section 9 still said that each trace wrapper compares one cycle after the read.
     - low
     - Section 9 points to section 19.6.
     - text
     - fixed

5 Releases 1.4 and 1.4.1 spare cells and a metal-only change
============================================================

The plan for releases 1.4 and 1.4.1 was reviewed before the specification was written, by working the spare cells, the
metal-only rewiring of the register gates' test enables, shift and capture, the solver-off mode, the frozen check and the
fault measurement through it. It found E1 to E5, which section 20 of the specification fixes. Release 1.4.1 is also the
fix of finding G3 (section 3). Each finding is given below with its covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - E1
     - A ``test_mode`` buffer in the south band that drives only test enables (the trace write gates of row 2) was to
       take ``scan_en`` from the nearest ``scan_en`` net, which can be a solver net inside the fence. With the solver
       off that net floats, so the trace write clocks go unknown and the buffer draws crowbar current, against the
       acceptance case and the clamp rule.
     - high
     - The root of each domain's gate test enable subtree takes ``scan_en`` only from a leaf net of its own domain that
       feeds flops behind one of its gates, and no other pin moves (section 20.2.1).
     - isolation check on the changed layout with its bad input; four-state run with every solver output unknown on the
       changed netlist
     - closed: isolation check and the solver-off four-state run pass on release 1.4.1's layout and netlist, each with
       its bad inputs caught (runs so14 and so15)
   * - E2
     - Behind a gate whose flops keep their load multiplexers (each history and source slot, and the shared gates), a
       stuck-at-1 on the enable only adds edges at which every flop reloads its own value, so no pattern detects it. The
       24 slot gates alone hold the figure to 420 of 444 (94.6%), under the goal of 95%.
     - medium
     - The goal counts only the faults not proven redundant, and the equivalence tool proves each redundant fault on a
       netlist copy with that pin tied (section 20.3).
     - scan capture simulation with its fault table and redundancy proofs, and its bad input
     - closed: 8 faults proven redundant, 441 of 444 others detected (99.3%), the bad input caught (runs so14 and
       so15); with the aimed patterns 444 of 444 (run so16)
   * - E3
     - Repair splits the scan enable loads into leaf nets of eight, the kit's fanout limit, so one more test enable or
       buffer input makes nine, and a metal-only change can add or resize no cell to repair that.
     - medium
     - Designed ``scan_en`` and ``test_mode`` trees with leaves of at most six loads, and no net of the change above
       eight loads (sections 20.1.5 and 20.2.1). Repair may size the trees' buffers, so the spares record checks the
       final counts (finding F5).
     - sign-off's fanout check on the changed layout at both grades; the spares record with its bad input
     - closed: largest leaf 6 loads on release 1.4 and 7 on the two joined nets of release 1.4.1, each with its bad
       input caught; sign-off's fanout check passes on release 1.4.1 at 130 MHz (run so14) and at both grades (run
       so15)
   * - E4
     - The frozen check compared the change with a release 1.4 rebuilt by make. A tool update or a rebuild that differs
       moves a cell, the check still passes against that rebuild, and the new masks no longer fit the wafers built on
       the released base.
     - medium
     - A base record of every instance is committed at release with its generator. A change starts only from a rebuild
       that equals it and stops otherwise, and the other masks are held by sign-off's frozen check (section 20.1.8,
       finding F6).
     - the change flow's comparison of the rebuilt start with the base record, with a moved cell as its bad input
     - closed: make scan-enable compares release 1.4 with the base record before the change, and the moved cell
       fails (run so14); the clean build of run so15 equals the record (finding F6)
   * - E5
     - A stuck-at forced on an enable net also reaches the valid chain that the net belongs to, so release 1.4 shows
       detections with the test enables on ``test_mode``, and the bad input (one test enable left on ``test_mode``) can
       pass.
     - medium
     - A fault ties the ``GATE`` pin of one gate in a netlist copy, and the bad input is a gate whose enable net has
       other loads (section 20.3).
     - scan capture simulation on release 1.4's netlist (no detection) and on the bad input (its enable faults
       undetected)
     - closed: no fault detected on release 1.4's netlist, and the bad input's two faults undetected (run so14)

A second review read only the requirements and section 20 of the specification and found F1 to F6, which the revised
section 20 fixes, together with what the first layouts of release 1.4 (runs p14a and p14b) build.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - F1
     - The spacing D rested on 0.33 ns at the spare's input. At 0.6 ns and 220 um of Metal3 the NOR gate's output rises
       in 0.64 to 0.66 ns. At 0.6 ns input it reaches 0.6 ns at 40.6 fF, which is 35.0 fF of wire, 191 um routed and
       174 um Manhattan, under D.
     - medium
     - The input slew is taken at the bound, 0.6 ns. The NOR gate and any cell weaker than the NAND gate drive only
       inside their group. D is derived again from the NAND gate (0.6 ns at 56.0 fF), which gives 250 um Manhattan, so
       D = 200 um keeps margin. The load that a change adds to a driver of the base is judged by the change's own
       sign-off (section 20.1.2).
     - sign-off's slew, capacitance and fanout checks on the changed layout; the spares record's distances on the final
       layout
     - closed: the spares record reads at most 193.8 um on layout p14l (run so14) and 193.2 um on p15b, and the slew,
       capacitance and fanout checks pass on release 1.4.1 at both grades (run so15)
   * - F2
     - The hold margin of a gate latch over its flops was given as 0.28 ns. At the fast corner with 23 fF and 0.1 ns the
       buffers take 0.074 ns (``sg13g2_buf_16``) to 0.098 ns, and the smallest scan enable hold of
       ``sg13g2_sdfrbpq_1`` for slews to 0.52 ns is -0.19 ns against the latch's largest +0.024 ns. Three buffer stages
       leave about 0.13 ns, 0.11 ns after derates.
     - medium
     - Section 20.2.2 corrected. The timing record's ``scan_en`` session times every ``SCE`` pin of the changed layout
       at both corners, on a layout of release 1.4.1 made from the release candidate before release 1.4 is frozen.
     - timing record ``scan_en`` session on the layout of release 1.4.1, with its bad input
     - closed: every register gate's test enable timed on release 1.4.1's layout, hold +0.957 ns at the fast corner
       (run so14) and +0.932 ns on layout p15b (run so15)
   * - F3
     - With redundancy proved at ``test_mode`` 1 and ``scan_en`` 0, a gate left on ``test_mode`` is always open, both
       its faults come out redundant and leave the count, and the bad input could pass. Every fault of release 1.4 would
       be redundant.
     - high
     - Proofs in the functional mode, where the test enable of every gate is 0 in both releases, so a tied ``GATE`` pin
       matters. The check fails on any gate open in capture, which catches the bad input. The figure of 95% alone would
       not (section 20.3).
     - scan capture check with its bad inputs
     - closed: release 1.4 none detected, release 1.4.1 99.3%, both bad inputs caught on the gate rule (run so14)
   * - F4
     - The planned redundant set named the history and source slot gates, whose flops lost their load multiplexers
       (section 18.5.1), so their stuck-at-1 faults are detected and the planned "at least 24" redundant faults did not
       hold.
     - low
     - The measured redundant faults are given with their gates, each of which keeps every multiplexer (section 20.3).
     - scan capture check, fault table and redundancy proofs
     - closed: 8 stuck-at-1 faults proven redundant on release 1.4.1's netlist, the gates named in run record so14
   * - F5
     - The spares record failed a leaf net only at 8 loads while the trees are designed to 6, so a leaf at 7 loads on
       release 1.4 passed, and after the change it would leave no load free for a later change.
     - low
     - The record's leaf limit is a setting, 6 loads on release 1.4 and 7 on release 1.4.1, where only the two nets
       that the change joins gain a load (section 20.1.5).
     - spares record on the final layout, with a bad input of one leaf at 7 loads on release 1.4
     - closed: SPARES_LEAF_LOADS 6 and 7, bad input one load over the limit, caught on both releases (run so14)
   * - F6
     - The base record assumed that make rebuilds release 1.4 exactly, and nothing showed before release that two clean
       builds agree.
     - medium
     - The flow runs at a fixed thread count (8) and seed, and before release the record written from the development
       build is compared with the signing run's clean build. The masks outside those of a change are held by sign-off's
       frozen check against release 1.4's final DEF, and the record holds no mask (section 20.1.8).
     - base record comparison of the signing run's clean build, with a moved cell as its bad input
     - closed: the record written from the development build of layout p15b equals the clean build of run so15
       (166,462 instances), whose final DEFs of both releases are byte for byte the development build's; the moved cell
       fails (run so15)

The sign-off runs of release 1.4.1 showed one more case in the plan, E6, in the reference of the change's equivalence.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - E6
     - The plan took the patched RTL, synthesized again, as the reference of sign-off's equivalence for release 1.4.1.
       Synthesis of the patched copy gave lane 1's multiplier another structure than release 1.4's, which the
       metal-only change keeps, and 45 of 6,791 registers (``partial_high`` and ``partial_low``) stayed undecided at
       both grades (runs so14 and so15), so release 1.4.1 could not sign off.
     - medium
     - The change is a test-mode change, and sign-off compares with ``scan_en`` and ``test_mode`` at 0, where every gate
       keeps its functional enable. The reference is release 1.4's synthesized netlist, which release 1.4's sign-off
       proves against rtl/, and the testbench, the RTL check and the mutants judge the patched RTL through its own
       design description. The change itself is proved in the capture cycle (``test_mode`` 1, ``scan_en`` 0), where
       release 1.4's netlist must differ (section 20.4).
     - sign-off's equivalence and RTL checks of release 1.4.1 at both grades; the capture proof with release 1.4's
       netlist as its bad input
     - closed: equivalence passes at both grades, and release 1.4.1 signs off at both; the capture proof passes and
       its bad input differs at the gates' enables (run so16)
