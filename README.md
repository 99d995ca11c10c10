# mullein-hil

mullein-hil is one network-solver tile of a power-electronics hardware-in-the-loop simulator, in IHP SG13G2 at 115 MHz.
Each step it multiplies a fixed 24 x 24 network inverse by 18 element histories and six external sources, updates the
histories from the branch voltages, and hands six probe voltages to the I/O hub, to six trace buffers and, as coupling
sources, to the neighbouring tiles on a ring. The tile is flat, with a switched solver supply (`VDD_SW`: the fenced
southern region with four lanes, their coefficient banks, the adder tree and the step sequencer) and an always-on strip
along the north edge (`VDD_AON`: register port, trace buffers, hub registers, ring node, memory test and clamps).

![Layout of run f4](doc/layout.png)

The picture is layout f4 (commit 2e2c100, the layout that sign-off run so3 judged): two rows of trace buffers under the
north band, the clamp rows on the fence, and the fenced solver region with the four banks at the south edge.

## Status

The tile is **not signed off**. Sign-off run so3 on layout f4 ends SIGNOFF OPEN: 28 checks pass
(DRC, LVS, timing in every mode and corner, electrical, clocks, IR drop, power, gate-level runs, RTL and netlist
equivalence, mutants and coverage) and one goal is open. The one open item is the locked goal of 113 cycles a step, which is the six-lane bound: the first synthesis set LANES = 4 (run s1-lanes), whose
bound in the requirements is 24 x 6 + 17 = 161 cycles, and the tile steps in 156. It stands in `signoff/pending`. The RTL was
frozen at commit 3c7b299. `make signoff` from a clean clone of commit f8ba5fa rebuilt the same layout and gave the same
verdict and figures in 39 minutes (run so4).

The targets of the requirements are compared with the measured results in the following table. Each figure names its run;
runs/ holds the run table and a record of each run that decided something.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, all modes, slow and fast corners, 5% OCV | 115 MHz, 0.26 ns setup and 0.05 ns hold uncertainty | setup +0.181 ns, hold +0.042 ns, 60 of 60 slack items | so3 |
| step length | 24 ceil(24/L) + 17 = 161 cycles at L = 4 | 156 cycles back to back | so3 (bench) |
| locked goal `bench_step_cycles` | 113 (the six-lane bound) | 156, pending | so3 |
| lanes and macros | 4 to 8 lanes, LANES + 6 macros | 4 lanes, 10 macros | s1-lanes |
| cells | about 31,000 planned, ceiling 62,000 | 40,169 logic cells, 54,187 placed | so3 |
| outline | 3:2, long side north | die 2256.0 x 1515.8 um (1.488), core 2235.8 x 1493.1 um (1.497) | so3, floorplan check on f4 |
| starting utilization | 53% | 53.1% at the floorplan, 56.0% after the ECO | floorplan check, so3 |
| hub, ring, register port budgets | 65%, 45%, 50% of the period outside | as SDC budgets from the mean clock arrival, met | so3 (sdc, slack) |
| pins | hub and register port north, ring in west and out east in the always-on strip | 420 north, 65 west, 65 east | floorplan check on f4 |
| layers | Metal1 to TopMetal1 | no wire, via or pin on TopMetal2 | so3 (routing), floorplan check |
| supply taps | four a rail, six for VSS | 4 VDD_AON, 4 VDD_SW, 6 VSS feed points on TopMetal1 straps | so3 (ir) |
| static IR drop | 1.6% at the workload power (2% at 1.25 times) | VDD_AON 0.20%, VDD_SW 0.35%, VSS 0.23% | so3 |
| power, heaviest workload | | 50.4 mW | so3 |
| DRC, LVS | no violation | 0 DRC violations, LVS 11 of 11 | so3 |
| scan | twelve chains, at most 800 flops, one domain and clock each | 9 x 560 solver, 725 + 724 always-on clk, 155 aclk; flush passes | own checks on f4 |
| isolation | every solver output through an always-on clamp | 60 clamps, farthest 3.8 um from the fence, no direct read | own checks on f4 |
| four-state netlist runs | no unknown always-on output with the solver unknown; no unknown control output after reset | pass | own checks on f4 |
| memory test on the final netlist | passes, fails with a faulty bank | pass, fault caught | own checks on f4 |
| testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.9% lines, 97.8% branches; 27 of 30 and 16 of 20 | so3 |

What is open stands in `signoff/pending` with its figure and reason. Weaknesses that no check shows are listed in the
specification (section 17) and in doc/design_review.rst.

## Using the repository

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts in
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` may be a link to a scratch folder.

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the lock, design, testbench, coverage and mutant checks of sign-off, the flow from synthesis through global
placement, an early sign-off of the placed design in every mode, the equivalence of the placed netlist with the RTL (and
once with a swapped gate, which must fail), and the floorplan, scan and isolation checks of the placed design with their
bad inputs. It takes about six minutes at 8 threads.

Other targets are listed below.

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout stages, each restarting from the saved database of the stage before; a stage runs again only when the checksum of its inputs changes |
| `make eco` | the scripted ECO on the routed database (hold, trace-row buffers, slew and load on extracted parasitics) |
| `make views` | hand-off views in build/views/: GDS, LEF abstract, netlist, SPEF per corner, SDC per mode, Liberty for func and solver_off per corner |
| `make checks` | the project's own checks on a layout and its netlist (floorplan, isolation, power intent, four-state runs, memory test, scan flush) |
| `make checks-bad` | each own check on a bad input derived from a good one, where it must fail |
| `make signoff` | everything from a clean checkout to the ECO'd GDS and the views, then the whole sign-off run and the own checks |

The three corner SPEF files of `make views` are equal, because the kit's extraction rules hold one model; sign-off scales
that model by 1.12 and 0.88 for its slow and fast corners.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the step sequence, number formats, ring, resets,
  power sequence, memory test, scan, floorplan, clocking and derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers, words, and the outcome wherever requests meet.
- [doc/integration.rst](doc/integration.rst): what chip integration needs from the tile.
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and covering runs.
- [runs/](runs): the run table (runs.csv) and run records; runs/signoff.csv holds the figures that sign-off's record check
  compares.
