# mullein-hil

mullein-hil is one network-solver tile of a power-electronics hardware-in-the-loop simulator, in IHP SG13G2 at 115 MHz.
Each step it multiplies a fixed 24 x 24 network inverse by 18 element histories and six external sources, updates the
histories from the branch voltages, and hands six probe voltages to the I/O hub, to six trace buffers and, as coupling
sources, to the neighbouring tiles on a ring. The tile is flat, with a switched solver supply (`VDD_SW`: the fenced
southern region with four lanes, their coefficient banks, the adder tree and the step sequencer) and an always-on strip
along the north edge (`VDD_AON`: register port, trace buffers, hub registers, ring node, memory test and clamps).
Release 1.2 gates the clocks of registers that are idle in most cycles.

![Layout of release 1.2](doc/layout.png)

The picture is layout g19 of release 1.2 after its ECO, drawn by `make eco-picture` on the build of run so10 (commit
ae31ac1): two rows of trace buffers under the north band, the clamp rows on the fence, and the fenced solver region with
the four banks at the south edge.

## Status

Release 1.2 is **signed off**. `make signoff` from a clean checkout of commit ae31ac1 (run so10, 60 min at 8 threads)
ended SIGNOFF PASS with 32 checks passed (frozen and levels not applicable), and every own check passed with each of its
36 bad inputs caught. `signoff run --release` on that build (`make release`, run rel6) passed as well. Every goal of the
release is met: 18.06 mW for the workload against 38.0 mW, 3.50 mW always-on with the solver off against 4.0 mW, setup
+0.245 ns in every mode, hold +0.072 ns, port register skew 0.149 ns and clock skew 0.448 ns. tb/pending is empty. The
layout is that of run g19 (final DEF sha256 15ca68b8...), which the clean run rebuilt bit for bit. Later commits change
the ECO scripts only in form (the same DEF was written again) and the timing record's count of gate enables in shift
(run record so10).

Releases 1.0 and 1.1 are signed off. They are rebuilt from commit c625320 (check it out and run `make signoff`), whose
README gives their figures and runs (so8, rel4). This head no longer holds release 1.1's ECO variant: its memory test fix
is part of the RTL, and the unreached-macro runs are own checks of the RTL.

The targets of the requirements are compared with the measured results of release 1.2 in the following table. Each figure
names its run; runs/ holds the run table and a record of each run that decided something.

| target | requirement | measured (release 1.2) | run |
|---|---|---|---|
| core clock, all modes, slow and fast corners, 5% OCV | 115 MHz, 0.26 ns setup and 0.05 ns hold uncertainty | setup +0.252 ns in func, +0.245 ns in solver_off, +13.91 ns in shift; hold +0.072 ns | so10 |
| step length | 24 ceil(24/L) + 17 = 161 cycles at L = 4 | 156 cycles back to back | so10 (bench, goals) |
| die area goal | at most 3,420,000 um2 | 3,419,600 um2, outline of release 1.0 | so10 (goals) |
| lanes and macros | 4 to 8 lanes, LANES + 6 macros | 4 lanes, 10 macros | so10 |
| cells | about 31,000 planned, ceiling 62,000 | 34,635 logic cells, 50,467 placed | so10 |
| outline | 3:2, long side north | die 2256.0 x 1515.8 um, core 2235.8 x 1493.1 um | pins record, floorplan check |
| hub, ring, register port budgets | 65%, 45%, 50% of the period outside | SDC budgets from the mean clock arrival, met in every mode; port register skew 0.149 ns | so10 |
| pins | hub and register port north, ring in west and out east in the always-on strip | equal to release 1.1's abstract | pins record in so10 |
| layers | Metal1 to TopMetal1 | no wire, via or pin on TopMetal2 | so10 (routing) |
| supply taps | four a rail, six for VSS | feed points of release 1.1, supply pins equal to its abstract | so10 (ir), pins record |
| static IR drop | 1.6% at the workload power (2% at 1.25 times) | VDD_AON 0.141%, VDD_SW 0.143%, VSS 0.145% | so10 |
| power, heaviest workload | | 18.06 mW (4.26 always-on, 13.81 solver); 3.50 mW always-on with the solver off | so10 (power, power record) |
| DRC, LVS | no violation | 0 DRC violations, LVS 11 of 11 | so10 |
| scan | twelve chains, at most 800 flops, one domain and clock each | 8 x 561, 556 solver, 728 + 727 always-on clk, 155 aclk | own checks in so10 |
| isolation | every solver output through an always-on clamp | 60 clamps, no direct read | own checks in so10 |
| testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.4% lines, 98.6% branches; 29 of 30 and 18 of 20 mutants with both testbenches; the three gate-enable faults caught | so10 |

The acceptance runs of the requirements stand in `make signoff` on the netlist of the final layout: the four-state run with
the solver outputs unknown, the four-state run after reset, the memory test of all ten macros and the scan flush, each
with its bad inputs (run so10). The four-state power-down and power-up run of the testbench on the netlist is added for
the clock gate latches.

## Release 1.2

Release 1.2 gates register clocks for power, with function, ports, register map, outline, pins and supply taps as in
release 1.1, so the tile stays a drop-in replacement. The plan is the specification's section 18, reviewed before the RTL
(design review, section 3). 222 gates of the `clock_gate` wrapper, each with `test_mode` as test enable, hold 6,138 of
the 6,654 flops: one gate for each register of 16 or more flops with a load condition of its own, shared gates for
smaller registers, which keep their multiplexers. Run g1 holds the register activity analysis that chose the groups, runs
g2 to g16 the layouts (run record g2), and runs g17 to g19 the ECO's clock corrections that met the timing and skew goals
(run record g17). The goals of the release are compared in the following table.

| figure | release 1.1 | goal | release 1.2 |
|---|---|---|---|
| workload power (sign-off's power_mw) | 50.60 mW | at most 38.0 mW | 18.06 mW |
| always-on power, solver off, inputs still at idle levels | 11.89 mW | at most 4.0 mW | 3.50 mW |
| same, ring forwarding three words a step | | | 3.53 mW |
| worst setup, every mode, slow corner | +0.181 ns | at least +0.15 ns | +0.245 ns |
| worst hold, every mode | +0.042 ns | at least +0.03 ns | +0.072 ns |
| outline, pins, supply feed points | | equal to release 1.1 | equal (pins record) |
| port register skew | 0.186 ns | at most 0.25 ns | 0.149 ns |
| clock skew | 0.269 ns | at most 0.5 ns | 0.448 ns |
| workload power by part: registers, clock trees, macros, other | 31.1, 13.4, 2.8, 3.2 mW | | 6.27, 6.63, 2.58, 2.58 mW |
| workload power by supply: VDD_AON, VDD_SW | 12.8, 37.8 mW | | 4.26, 13.81 mW |
| logic cells, utilization after the ECO | 40,240, 56.0% | | 34,635, 55.4% |
| clock insertion, clk, slow corner (timing models) | 2.38 to 2.65 ns | | 3.65 to 4.10 ns |

Release 1.1's solver-off figure is measured by the same record as release 1.2's (the still inputs at their idle levels);
run t1's 11.65 mW held them at duty one half, which reads every gate as half open. The power record splits both figures by
supply, by clock gate and by unit. The integration notes (section 17) say what changes for a chip.

The timing and skew goals were met in the ECO on the routed tile (run record g17). Once routed, the always-on clock
branches, chains of small cells along the strip, read about 0.3 ns later at the slow corner than the tree stage had
balanced them, while the solver branch barely moved; the ECO therefore delays the solver branch at `u_clk_sw` to the
always-on registers' mean (four buffers), trims the trace read gates' holding buffers, gives the two earliest register
gates a buffer each, and repairs hold without the two largest delay cells, which had put 1.28 ns (slow corner) on hub
input paths that lacked only hundredths of hold.

Open and listed plainly for release 1.2:

- The clock tree is 1.3 to 1.5 ns deeper at the slow corner than release 1.1's, and the solver branch now stands about
  0.1 ns after the always-on registers at the fast corner, where it matches them at the slow one (timing record). The
  timing models' insertion, clock-to-output, setup and hold arcs moved by up to 2.6 ns against release 1.1's
  (`make views-diff`).
- The ECO corrects the clock on its own extraction, which carries the kit's nominal RC model at both corners; sign-off's
  figures decide. Whether the hold repair's setup margin of 0.3 ns bound any cell was not traced.
- With `test_mode` as the test enable (fixed by the plan) the gates are open in capture, so scan does not test their
  enables and latches (review finding G3).
- `ring_out_data` holds the last word sent while `ring_out_valid` is low, where release 1.1 showed the word waiting for
  injection (interface, section 5).
- Three mutants survive in runs so9 and so10: 8 (a constant of the trace wrappers' `compared` clear), 100 (`element[1]`
  of the memory test in MARCH) and 109 (`valid_3` of lane 0's history unit without its reset, release 1.0's mutant 108,
  argued in the specification, section 17); the locked testbench cannot be changed in this release. The README at
  commit d6f7040 named only two of them for run so9.
- The second testbench places its faults and pin check inside the kit's SRAM models, which sign-off's design check does not
  read. The SPEF, power and IR figures rest on the kit's nominal RC model and the typical corner, so they are estimates.
- The timing models were compared with flat timing at few ports, and no chip timer has read them.
- The tree stage still builds the always-on trunk of weak cells on long wires; the ECO's correction stands in for a tree
  built to the routed load. Similar clock tree walks stand in flow/gate_balance.tcl, flow/eco_clock.tcl, the power
  record, the timing record and flow/domains.tcl.

## Using the repository

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts in
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` may be a link to a scratch folder.

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the lock, design, testbench, coverage and mutant checks of sign-off, the flow from synthesis through global
placement, an early sign-off of the placed design in every mode, the equivalence of the placed netlist with the RTL (and
once with a swapped gate, which must fail), and the floorplan, scan and isolation checks of the placed design with their
bad inputs, and the unreached-macro runs on the RTL with their bad input. It takes about ten minutes at 8 threads.

Other targets are listed below.

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout stages, each restarting from the saved database of the stage before; a stage runs again only when the checksum of its inputs changes |
| `make eco` | the scripted ECO on the routed database (clock offset corrections, hold, trace-row buffers, slew and load on extracted parasitics) |
| `make eco-picture` | the picture of the final layout after the ECO (doc/layout.png) |
| `make views` | hand-off views in build/views/ (see the release section) |
| `make views-checks`, `views-update` | the abstract against the final DEF and the timing models against flat timing, each with a bad input; copying the rebuilt LEF and Liberty into views/ |
| `make checks`, `make checks-bad` | the project's own checks on a layout and its netlist (floorplan, isolation, power intent, four-state runs, memory test, scan flush), and each on a bad input, where it must fail |
| `make timing-record`, `power-record` | the worst paths, insertion delays, port register skew and clock gate enable slacks, and the power by supply net, clock gate and unit with the solver on, off and off with the ring forwarding, of the signing run (the solver-off power is held to 4.0 mW) |
| `make signoff` | everything from a clean checkout to the ECO'd GDS and the views, then the whole sign-off run, the own checks and the records |
| `make release` | the release bars of sign-off on the build of `make signoff` |
| `make unreached`, `unreached-bad` | the second testbench with one bank's and one trace buffer's test commands held off, on the RTL, and on a copy without the compared bits, where each must fail (part of `make ci`) |
| `make sim-power`, `sim-power-bad` | the testbench's power-down and power-up run in four states on the final netlist, and on a copy with one gate enable cut (part of `make checks`) |
| `make pins-record`, `pins-record-bad` | the abstract's outline, pins and supply pins against release 1.1's (views/1.1), and two bad copies |
| `make views-diff`, `views-diff-bad` | every timing model arc against release 1.1's, and a cut model that must fail |
| `make register-activity`, `register-activity-bad` | register power from sign-off's instance table against change counts of the testbench's workload and power runs (run g1) |

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the step sequence, number formats, ring, resets,
  power sequence, memory test, scan, floorplan, clocking, derived sizes and the verification plan.
- [doc/interface.rst](doc/interface.rst): ports, registers, words, and the outcome wherever requests meet.
- [doc/integration.rst](doc/integration.rst): what chip integration needs from the tile.
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and covering runs.
- [runs/](runs): the run table (runs.csv) and run records; runs/signoff.csv holds the figures that sign-off's record check
  compares.
