# mullein-hil

mullein-hil is one network-solver tile of a power-electronics hardware-in-the-loop simulator, in IHP SG13G2 at 115 MHz
and, from release 1.3, at a 130 MHz speed grade.
Each step it multiplies a fixed 24 x 24 network inverse by 18 element histories and six external sources, updates the
histories from the branch voltages, and hands six probe voltages to the I/O hub, to six trace buffers and, as coupling
sources, to the neighbouring tiles on a ring. The tile is flat, with a switched solver supply (`VDD_SW`: the fenced
southern region with four lanes, their coefficient banks, the adder tree and the step sequencer) and an always-on strip
along the north edge (`VDD_AON`: register port, trace buffers, hub registers, ring node, memory test and clamps).
Release 1.2 gates the clocks of registers that are idle in most cycles, release 1.3 closes the same tile at 130 MHz,
release 1.4 adds spare cells for metal-only changes, release 1.4.1 is the first such change, which puts the register
gates' test enable on `scan_en`, and release 1.4.2 is an RTL patch and an ECO that time the domain resets' assertion
into the other domains.

![Layout of release 1.4.2](doc/layout.png)

The picture is release 1.4.2's final layout (make reset-tree-picture on the development build of commit 9b73b2e, whose
final DEF, sha256 f308ec29..., equals run so18's): the hub port registers along the north edge, two rows of trace
buffers under the north band, the clamp rows on the fence, and the fenced solver region with the four banks at the
south edge. The spare groups are drawn in runs/so15_spares.png.

## Status

Run so18 is `make signoff` on a clean clone of commit 9b73b2e at 8 threads (20:31 to 22:34 UTC). It rebuilt release 1.4's
layout and ECO, release 1.4.1's metal-only change and release 1.4.2's reset change (final DEF sha256 f308ec29..., equal
to the development build's layout rt_a4 of run rs2), and ran the whole sign-off of release 1.4.2 at both grades and the
project's own checks. The results are given in the following table.

| step of make signoff | 115 MHz | 130 MHz |
|---|---|---|
| sign-off (`mullein_hil-reset_tree`, `mullein_hil_130-reset_tree`) | SIGNOFF PASS, 32 checks (DRC 0, LVS 11 of 11, IR 0.171%, record 17 of 17) | SIGNOFF PASS, 32 checks (DRC 0, LVS 11 of 11, IR 0.194%, record 17 of 17) |
| own checks, scan capture, patch and reset edge checks, proofs, records, pins, base record, views checks | pass, every bad input caught, but the capture proof's bad input, which stopped the run (see below) | (same run) |
| reset assertion check (`make reset-assertion`) | passes, least setup margin +0.289 ns | **fails** at ends of every reset, worst -0.714 ns |
| two-tile read of the models (`make two-tile`) | **fails**, 294 misses in 1,040 figures | (one run for both grades) |

`make signoff` stopped at 22:34 on the bad input of the capture proof: against release 1.4.2's RTL copy, release 1.4's
netlist differs at the core reset's registers too, and the proof named none of the register gates that the bad input
must show. Commit 82adcfc takes release 1.4.1's copy for that bad input, as runs so16 and so17 did, and the rest of the
recipe (that bad input, the unreached macro runs, both grades' records, the pins and base records, the bad inputs of the
two-tile read and of the reset assertion check, and both of those checks) ran on the same build at that commit, from
22:40 to 23:07 (run record so18). The records put the always-on power with the solver off at 3.764 mW at 115 MHz and
4.254 mW at 130 MHz. Commits 5f07b65 and 148635a share code in the make files and the reset change's script; on
the development build they give the same design descriptions, RTL copy, synthesized netlist, final DEF and netlist.

The requirements call a grade signed off when one `make signoff` from a clean checkout ends SIGNOFF PASS at every level
and the project's scripts pass. Two of the project's checks fail and are listed in tb/pending, so **release 1.4.2 is not
signed off at 115 MHz** (the two-tile read) **nor at 130 MHz** (the two-tile read and the reset assertion check).

Release 1.4.2 keeps every register on release 1.4.1's clock tree, so sign-off's clock skew reads 0.348 ns against the
goals of 0.5 ns at 115 MHz and 0.45 ns at 130 MHz. Its RTL is release 1.4.1's with `eco/core_reset.patch`, which lets
the hub's output word and the memory test's command registers take the core reset at the next clock edge and takes the
reset off the hub's head word (specification, section 7.2). Ports, outline, pins and supply taps are release 1.4.1's.

Releases 1.4 and 1.4.1 passed sign-off at both grades at commit a9ebb37 (run so16), but the reset assertion check fails
on release 1.4.1's layout at both grades (worst -2.868 ns at 115 MHz and -3.871 ns at 130 MHz), so neither is signed
off. Release 1.4's layout has the same cells and reset trees and was not checked separately. Both are rebuilt as steps
of release 1.4.2's build, and their sign-off configurations stay in signoff/ outside `make signoff`. The first release
1.4.2 layout, which clocked the synchronizers ahead of their leaves (skew 1.788 ns), is built by `flow/reset_tree.tcl`
at commit bcb8bbf (runs rs1 and so17) and is no longer part of the build.

Release 1.3 is signed off at both grades and is rebuilt from commit 65261b2 (run so12; its abstract and timing models
stay in `views/1.3`). Release 1.2 is rebuilt from commit 0ed2fe3 (runs so10, rel6; views/1.2), releases 1.0 and 1.1
from commit c625320 (runs so8, rel4).

The targets of the requirements are compared with the measured results of release 1.4.2 in the following table, at 115
MHz unless a row says otherwise. Each figure names its run; runs/ holds the run table and a record of each run that
decided something.

| target | requirement | measured (release 1.4.2) | run |
|---|---|---|---|
| core clock, all modes, slow and fast corners, 5% OCV | 115 MHz, 0.26 ns setup and 0.05 ns hold uncertainty | setup +1.278 ns, hold +0.095 ns | so18 |
| speed grade | 130 MHz with the chip's outside delays in ns | setup +0.277 ns, hold +0.095 ns | so18 |
| reset assertion paths (set and clear arcs) | setup and hold met at both grades, in both functional modes, at the slow and fast corners | 115 MHz: met, least setup +0.289 ns; **130 MHz: missed** at ends of every reset, worst -0.714 ns; hold +0.688 ns or more | so18 |
| step length | 24 ceil(24/L) + 17 = 161 cycles at L = 4 | 156 cycles back to back; turnaround held at 17 cycles by assertion | bench |
| die area goal | at most 3,420,000 um2 | 3,419,600 um2, outline of release 1.0 | placement |
| lanes and macros | 4 to 8 lanes, LANES + 6 macros | 4 lanes, 10 macros | |
| cells | about 31,000 planned, ceiling 62,000 | 35,797 synthesized; 49,390 placed with 900 spares, without fill | so18 |
| outline | 3:2, long side north | die 2256.0 x 1515.8 um, equal to release 1.3's abstract | pins record |
| hub, ring, register port budgets | 65%, 45%, 50% of the period outside (115 MHz); 5.65, 3.9, 8.7 ns (130 MHz) | SDC budgets from the mean clock arrival, met in every mode; port register skew 0.240 ns | so18 |
| pins | hub and register port north, ring in west and out east in the always-on strip | equal to release 1.3's abstract | pins record |
| layers | Metal1 to TopMetal1 | no wire, via or pin on TopMetal2 | so18 (routing) |
| supply taps | four a rail, six for VSS | feed points of release 1.3, supply pins equal to its abstract | pins record |
| static IR drop | 1.6% at the workload power (2% at 1.25 times) | 0.171% at 115 MHz, 0.194% at 130 MHz | so18 |
| power, heaviest workload | | 17.50 mW at 115 MHz, 19.78 mW at 130 MHz | so18 |
| DRC, LVS | no violation | 0 DRC violations, LVS 11 of 11, at both grades | so18 |
| scan | twelve chains, at most 800 flops, one domain and clock each | always-on `clk` chains at 796 and 795 flops; spares in no chain | own checks |
| isolation | every solver output through an always-on clamp | 60 clamps, no direct read | own checks |
| testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.1% lines, 98.3% branches; 28 of 30 and 18 of 20 mutants at both grades; 100 and 109 proved to change no result | so18 |

## Release 1.4.2

Release 1.4.2 is an RTL patch (`eco/core_reset.patch`) and an ECO on release 1.4.1's routed tile (`make reset-tree`,
`flow/reset_tree.tcl`). It repairs the paths launched by a domain reset's assertion through the set and clear arcs into
another clock, another reset or a port, which the reset assertion check (`make reset-assertion`) times and sign-off
does not (specification section 20.4). Constraints, UPF, ports, outline, pins, supply taps and both grades are release
1.4.1's. Its changes:

- The RTL patch lets `hub_out_data` and the memory test's command registers take the core reset at the next `clk` edge,
  one cycle after the rest of the domain, and takes the reset off the hub's head word, which `head_full` covers
  (specification section 7.2). At a core reset `hub_out_data` therefore keeps its word for one cycle after
  `hub_out_valid` falls. The testbench's `reset_edge` run checks this at the ports and fails on release 1.4.1's RTL.
- In the layout their clear pins go to tie cells, and the 166 registers with a synchronous reset get an AND gate before
  D on their old reset net.
- The solver reset's synchronizer moves beside `u_clk_sw`, clocked from the free `clk` net there whose arrival is
  closest to its old leaf, and its tree enters the fence straight from there. The 32 solver registers that feed a clamp
  get a branch of their own.
- `hub_in_ready` and `hub_out_valid` keep their asynchronous reset, each on a buffer of its own beside the core reset's
  multiplexer.
- 42 slow stages on the worst clock-launched paths from `iso_en`, `tile_id`, the memory test's `busy` and the solver's
  clamp-feeding registers into the other domain get the next drive of their cell.
- The flow's routing layers are set again first, because release 1.4.1's change left Metal2 and Metal3 in the database.

The goals of release 1.4.2 are release 1.2's at 115 MHz and release 1.3's at 130 MHz, and the check's own result. They
are compared with the measured results in the following table.

| goal | 115 MHz goal | 115 MHz (so18) | 130 MHz goal | 130 MHz (so18) |
|---|---|---|---|---|
| reset assertion check | pass | pass, least +0.289 ns | pass | **fails**, worst -0.714 ns |
| setup slack | at least +0.15 ns | +1.278 ns | at least +0.10 ns | +0.277 ns |
| hold slack | at least +0.03 ns | +0.095 ns | at least +0.03 ns | +0.095 ns |
| largest mean clock arrival | | 2.607 ns | at most 3.0 ns | 2.607 ns |
| clock skew, every register | at most 0.5 ns | 0.348 ns | at most 0.45 ns | 0.348 ns |
| port register skew | at most 0.25 ns | 0.240 ns | at most 0.25 ns | 0.240 ns |
| workload power | at most 38.0 mW | 17.50 mW | at most 22.0 mW | 19.78 mW |
| always-on power, solver off (power record) | at most 4.0 mW | 3.764 mW | at most 4.5 mW | 4.254 mW |
| outline and pins against release 1.4.1 | equal | equal (frozen) | equal | equal (frozen) |
| cells added, removed, moved, resized | | 551, 27, 29, 66 | | 551, 27, 29, 66 |

Open and listed plainly for release 1.4.2:

- The reset assertion check fails at 130 MHz, listed in tb/pending, so the tile is not signed off at 130 MHz. At the
  slow corner the register port reset reaches the sequencer through `tile_id` 0.714 ns late and the hub's head register
  through `iso_en` 0.555 ns late, the core reset reaches `hub_out_valid` 0.639 ns and `hub_in_ready` 0.436 ns late, and
  the solver reset reaches the register port's read data through the sequencer's `busy` 0.666 ns late. These registers
  keep an asynchronous reset, and their clock-launched paths into the other domain have less slack than the reset's lag
  of 1.3 to 2 ns (run rs2).
- The two-tile read of release 1.4.2's models (`make two-tile`, at the end of `make signoff`) fails, listed in
  tb/pending, so the tile is not signed off at either grade. It finds 294 misses in 1,040 figures (run so18):
  `ring_in_data[0]` to `[47]` reach their input buffers after up to 1.49 mm of wire, so the models give those pins 0.13
  to 0.38 pF, and joined to a neighbour 17 ring outputs break the 0.300 pF limit (0.391 pF worst), 9 ring inputs their
  slew limit at the slow corner (2.431 ns against 2.112 ns), and the driving tile's part reads up to 182.6 ps later in
  the model than in flat timing. Every ring path has positive slack and fits its budget. The fix, input buffers held at the west pins, needs a new layout (integration notes, section 15.1).
- Thin margin: port register skew 0.240 ns against 0.25 ns at both grades.
- The testbench's `reset_edge` run cannot tell whether `hub_out_data`'s clear at a core reset comes from its own reset
  or from the probe slots behind it, so an RTL without that reset would pass it too.
- Run so18's `make signoff` did not run to its end in one piece: it stopped at the capture proof's bad input, and the
  rest of its recipe ran on the same build after the fix (commit 82adcfc). No uninterrupted `make signoff` of the
  landing commit was run, and `make release` was not run for this layout.

## Releases 1.4 and 1.4.1

Release 1.4 is release 1.3 with spare cells designed into the layout, so that a later change can add gates by metal and
via masks alone; its RTL, constraints, UPF, ports, outline, pins, supply taps and both grades are release 1.3's (rtl/ is
release 1.3's text). Release 1.4.1 is the first metal-only change on release 1.4's base layers: the `SCE` test enable of
the 226 register gates moves from `test_mode` to `scan_en`, so scan observes their enables and latches in the capture
cycle (review finding G3, open since release 1.2); `u_clk_sw` keeps `test_mode`. The plan is the specification's section
20, read by one reviewer before the layout changed (design review, section 5: findings E1 to E5 of the plan and F1 to
F6 of the specification). The integration notes (section 19) say where the spares are, which masks a change uses, the
base record, and what `scan_en` does in capture.

Release 1.4's layout (runs p14a to p14l, run record p14; runs p15a and p15b, run record p15):

- Spares. 90 groups of ten cells (reset flop, NAND, NOR, multiplexer, inverter, two buffers, delay cell, two tie cells)
  on a regular grid of tiles at most 200 um a side: 60 in the solver fence on `VDD_SW`, 30 in the always-on north band,
  south band and channels on `VDD_AON`. Inputs tied low, outputs open, gates dont_touch, the flop's clock tied. Cost:
  900 cells, 14,043.5 um2 (0.42% of the core) and 224 nW of leakage at the typical corner (spares record). The farthest
  standard cell lies 193.2 um from a group of its own domain in the solver fence (layout p15b).
- Test trees. `scan_en`, `test_mode` and the core reset reach their loads through trees designed per domain with six
  loads a leaf, two free under the fanout limit (review finding E3), held by dont_touch; the register gates' test
  enables hang on a subtree of their own in each domain, fed by a tap buffer.
- Core reset. Its data pins have their own driver beside the synchronizer, and every net on the paths from `u_rst_core`
  to `u_regs.s_axi_rdata` is repaired to a slew bound (flow/reset_path.tcl): the slowest pin reads 0.393 ns at the slow
  corner against 0.6 ns (release 1.3: 1.370 ns).
- Clock tree. The tree builder's skew bound is 0.2 ns. At 0.15 ns it padded the always-on taps' trees against the
  solver's deeper branches, and the always-on power with the solver off missed its goal by 1% at both grades (layout
  p14l: 4.544 and 4.020 mW); at 0.2 ns the always-on clock network takes 2.850 mW where it took 3.168 (run record p15).
- Hub port registers. The timing record fails on any hub port register more than 0.1 ns from the `clk` mean; on p15b
  they lie within 0.066 ns at the slow corner, after flow/hub_clock.tcl gave the three early ones one or two clock
  buffers each.
- Base record. views/1.4/mullein_hil.base holds every instance of the final layout (166,462 with fill), written by
  scripts/base_record.tcl; `make scan-enable` stops before any change when a rebuilt release 1.4 differs from it. The
  clean build of run so15 equals it.

Release 1.4.1 (`make scan-enable`, flow/scan_enable.tcl) moves each domain's gate test-enable root from its tap to a
`scan_en` leaf net of its own domain behind one of its gates, removes the two tap nets and routes the two `scan_en` nets
again on Metal2 and Metal3. On p15b it touched exactly those four nets, on Metal1 to Metal3 and Via1 and Via2, and every other net kept its wiring (sign-off's frozen check at both grades, run so15). The RTL change is eco/scan_enable.patch, applied to a copy
that has a design description of its own, through which release 1.4.1's sign-off runs the testbench, the RTL check and
the mutants on the patched RTL. Sign-off's equivalence compares with both test enables at 0, where no gate changes, so
its reference is release 1.4's synthesized netlist, whose structure the change keeps (specification 20.2.3, review
finding E6). The change itself is proved in the capture cycle: the final netlist equals the patched RTL with `test_mode`
at 1 and `scan_en` at 0, and release 1.4's netlist differs from it at the gates' enables (`make
scan-enable-capture-equiv`).

The goals of both releases are compared in the following table. The figures come from the whole sign-off of each
configuration in run so16 (equal to run so15's), and the always-on power with the solver off from the power record on
its parasitics.

| figure | release 1.3 | goal | 1.4 at 130 MHz | 1.4 at 115 MHz (1.2 goal) | 1.4.1 at 130 MHz | 1.4.1 at 115 MHz |
|---|---|---|---|---|---|---|
| worst setup, every mode, slow | +0.428 ns | at least +0.10 ns | +0.101 ns | +1.104 ns (+0.15) | +0.101 ns (+0.091) | +1.104 ns (+1.094) |
| worst hold, every mode | +0.039 ns | at least +0.03 ns | +0.055 ns | +0.055 ns (+0.03) | +0.055 ns (+0.044) | +0.055 ns (+0.044) |
| largest mean clock arrival, slow | 2.447 ns | at most 3.0 ns | 2.603 ns | 2.603 ns | 2.603 ns (2.604) | 2.603 ns (2.604) |
| clock skew | 0.308 ns | at most 0.45 ns | 0.348 ns | 0.348 ns (0.5) | 0.348 ns (0.348) | 0.348 ns (0.348) |
| port register skew | 0.170 ns | at most 0.25 ns | 0.238 ns | 0.238 ns (0.25) | 0.238 ns (0.238) | 0.238 ns (0.238) |
| workload power | 19.59 mW | at most 22.0 mW | 19.73 mW | 17.45 mW (38.0) | 19.73 mW (19.74) | 17.45 mW (17.46) |
| always-on power, solver off (power record) | 4.30 mW | at most 4.5 mW | 4.224 mW | 3.737 mW (4.0) | 4.224 mW (1.4's) | 3.737 mW (1.4's) |
| outline, pins, supply feed points | | equal to release 1.3 | equal (pins record) | equal | equal (frozen) | equal (frozen) |
| cells added, removed, moved, resized | | 0 | | | 0, 0, 0, 0 | 0, 0, 0, 0 |
| nets routed again | | at most 4 (planned 4) | | | 4 | 4 |
| spares: cells, area, leakage | | stated | 900, 14,043.5 um2, 224 nW | | unchanged | unchanged |

Release 1.4.1's goals are release 1.4's own figures at each grade (in parentheses: setup and hold 10 ps below, the
others not above, rounded at the last digit).

Open and listed plainly for releases 1.4 and 1.4.1:

- The reset assertion check fails on release 1.4.1's layout at both grades (worst -2.868 ns at 115 MHz, -3.871 ns at
  130 MHz), which release 1.4.2 repairs at 115 MHz (section Release 1.4.2 below, run rs1).
- The two-tile read of release 1.4.1's models failed in run so16. `ring_in_data[0]` to `[47]` reach their input buffers after up to 1.49 mm of wire, so the models give
  those pins 0.13 to 0.38 pF. Joined to a neighbour, 17 ring outputs break the 0.300 pF limit and 10 ring inputs their
  slew limit at the slow corner, and the driving tile's part reads up to 203.4 ps later in the model than in flat
  timing at that load. Every ring path has positive slack and fits its budget. The fix needs a new layout (integration
  notes, section 15.1).
- The worst setup path at 130 MHz meets its goal by 1 ps (+0.101 ns against +0.10), from `u_regs.iso_en` through the
  isolation clamp of bit 0 to the hub's head register (run record p15). The port register skew, 0.238 ns, is 12 ps under
  its goal.
- Mutant 8 of sign-off's draw (a test start setting the trace wrappers' compared bit) changes nothing that the ports
  show, because every trace test reaches every buffer. The project's unreached run catches it on the RTL (`make
  unreached-bad`); sign-off set it aside in run so15. Mutant 16 is caught only by the memory fault testbench, which runs
  in the 115 MHz configuration. Mutants 100 and 109 are proved to change no result (make mutant-proofs, outside CI).
- The spares record measures 193.2 um against the 200 um spacing in the solver fence, a margin of 7 um.
- The base record covers instances only; that a rebuild routes Via3 and above as release 1.4 did rests on the fixed
  thread count and seed, which run so15 showed once.
- Release 1.3's other open items (the trace memory test's reliance on the kit model, the turnaround assertions in the
  RTL only, `ring_out_data`'s idle value, the estimates of SPEF, power and IR) stand.


## Release 1.3

Release 1.3 closes the same tile at a 130 MHz speed grade (`clk` 7.692 ns, `aclk` 15.384 ns), with function, register
map, ports, outline, pins, supply taps and the locked testbench of release 1.2. One final layout is signed off twice: at
115 MHz under the requirements' limits (`signoff/mullein_hil.toml`) and at 130 MHz under the grade's limits
(`signoff/mullein_hil_130.toml`), whose outside delays stay in nanoseconds. The plan is the specification's section 19,
reviewed before the RTL (design review, section 4). The constraints take the period and the outside delays from a grade
file (`constraints/mullein_hil_grade_115.sdc`, `_130.sdc`), and the layout is built for 130 MHz.

Run base130 timed release 1.2 at the grade: 472 endpoints missed, by up to 0.750 ns, in four classes (run record
base130). Each class was removed at its cause:

- Hub inputs. Every hub input is captured by a flop under its pin, with no load enable, gated by the registered ready;
  the entry loads from the capture stage, and the head loads it directly when the entry is empty, so the latencies at
  the pins are those of release 1.2. `flow/port_registers.tcl` places the 549 cells between the hub pins and their
  registers under the pins before the chains are stitched (run record l1).
- Hub outputs. `hub_out_ready` only clears the valid flop in its own cycle, and the output flops load only while it is
  0.
- Trace reads. Every trace macro read is captured two `clk` cycles after its read edge under a two-cycle exception
  (specification 19.9) that assertions hold; the register port's trace window read takes 4 `aclk` cycles (3 before),
  and the memory test alternates the port in its last March element so that it is no longer.
- Clock tree. A designed trunk of `sg13g2_buf_16` on Metal5 and TopMetal1 from the pin down both channels, nine taps
  of `sg13g2_buf_8` along the north band, `u_clk_sw` at the fence and an `aclk` trunk of the same depth (runs k1 to k7,
  tn1 to tn3 and tp1). The
  ECO's clock offset corrections of release 1.2 found nothing to correct on the designed tree and were retired with
  `flow/eco_clock.tcl` (run record l1).

Assertions hold the turnaround at 17 cycles from the last read to the next step's first accumulate, and the two-cycle
path, the hub transfer rules and the memory test's port alternation; 25 deliberate faults, each caught by the testbench,
show that they fail (specification 19.8, 19.13). The goals of the release are compared in the following table (layout
tp1, sign-off record runs of commit ecad21a unless stated).

| figure | release 1.2 at 115 MHz | goal at 130 MHz | release 1.3 at 130 MHz | release 1.3 at 115 MHz (goal of 1.2) |
|---|---|---|---|---|
| worst setup, every mode, slow corner | +0.245 ns | at least +0.10 ns | +0.428 ns | +1.432 ns (+0.15) |
| worst hold, every mode | +0.072 ns | at least +0.03 ns | +0.039 ns | +0.039 ns (+0.03) |
| largest mean clock arrival, slow corner | about 4.0 ns | at most 3.0 ns | 2.447 ns | 2.447 ns |
| clock skew | 0.448 ns | at most 0.45 ns | 0.308 ns | 0.308 ns (0.5) |
| port register skew | 0.149 ns | at most 0.25 ns | 0.170 ns | 0.170 ns (0.25) |
| workload power (power_mw) | 18.06 mW | at most 22.0 mW | 19.59 mW | 17.33 mW (38.0) |
| always-on power, solver off (power record) | 3.50 mW | at most 4.5 mW | 4.30 mW | 3.80 mW (4.0) |
| outline, pins, supply feed points | | equal to release 1.2 | equal (pins record) | equal |

The clock figures come from run tp1's sign-off subset at 130 MHz (run record tn1, section 5); setup, hold and power from
the record runs. The always-on power with the solver off of layout tn2 was 4.685 mW at 130 MHz, over the goal, until the
north-band taps and the `aclk` trunk moved to `sg13g2_buf_8` (run tp1). The integration notes (section 18) say what changes for a chip.

Open and listed plainly for release 1.3:

- The hub port registers stand within 0.1 ns of the `clk` mean at every corner on tp1 (-0.058 to +0.071 ns at the slow
  corner), read from sign-off's sink arrivals; no check of the project's holds that rule, so a later layout can lose it
  unseen (tn2 missed it by 0.016 ns).
- The path from `u_rst_core.stage_second` to `u_regs.s_axi_rdata` carries 0.6 to 1.3 ns slews after repair, and its
  slack moved between -0.164 and +0.428 ns over runs l3 to tp1; it was the worst setup path of layouts l3 to tn3.
- Mutants 16 (the memory test's command port inverted) and 90 (the DRAIN case of the memory test's timer) survive
  besides release 1.2's 100 and 109 (runs l4f and so12); the locked testbench cannot be changed, so they stand.
- The trace buffers' memory test relies on the kit's model holding a port's output through a write with the read
  enable low (specification 19.6), which no datasheet figure confirms. A memory test read of port B is timed from the
  B_CLK pin, so the timing record checks the arrival offset against B_BIST_CLK.
- The four-state runs check function on the final netlist; the turnaround assertions exist only in the RTL.
- Clock tree walks stand in several scripts (flow/gate_balance.tcl, flow/cts_repair.tcl, the power and timing records,
  flow/domains.tcl), and the tree stage's balance rests on a global route of the whole tile.
- Release 1.2's open items on test (gate enables and latches untested by scan, review finding G3), on `ring_out_data`'s
  idle value, and on the estimates of SPEF, power and IR stand unchanged.
- Sign-off's equivalence check notes that 444 of 22,863 compare points rest on 20,000 random cycles rather than a proof
  (run so12).
- The project's own equivalence check of the placed netlist proves it from every power-up, but its bad input (one
  swapped gate) is searched from a reset since commit ef6249e: from any power-up the equivalence tool found that gate in
  one CI run and ended undecided in another on the same netlist (tools/README.rst, section 5).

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
placement at 130 MHz, an early sign-off of the placed design in every mode at both grades, the equivalence of the placed netlist with the RTL (and
once with a swapped gate, which must fail), and the floorplan, scan, isolation and spares checks of the placed design
with their bad inputs, and the unreached-macro runs on the RTL with their bad inputs. It takes about nine minutes at 8 threads.

Other targets are listed below.

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout stages, each restarting from the saved database of the stage before; a stage runs again only when the checksum of its inputs changes |
| `make eco` | the scripted ECO on the routed database (hold, trace-row buffers, slew and load on extracted parasitics) |
| `make reset-tree`, `reset-tree-picture` | release 1.4.2: the reset change on release 1.4.1's routed tile in a variant of its own (specification section 20.4), and the picture committed in doc/ |
| `make core-reset-patch`, `core-reset-patch-bad`, `core-reset-rtl`, `core-reset-synth` | release 1.4.2's RTL change (eco/core_reset.patch) checked to apply to release 1.4.1's copy, a changed copy that must refuse it, the copy with both patches in build/core_reset/rtl/ with its design description (build/core_reset/design.json, which adds the testbench's `reset_edge` run), and its synthesized netlist, which release 1.4.2's sign-off reads |
| `make core-reset-test`, `core-reset-test-bad` | the testbench's `reset_edge` run on release 1.4.2's RTL copy, and on release 1.4.1's, whose output word clears one cycle earlier, where it must fail |
| `make eco-picture`, `scan-enable-picture`, `spares-picture` | the pictures of release 1.4's layout after its ECO, of release 1.4.1's final layout (doc/layout.png) and of the spare groups (runs/so15_spares.png) |
| `make scan-enable` | release 1.4.1: release 1.4's final DEF compared with the base record, then the metal-only change of the gate test enables on a copy of its routed database |
| `make views` | hand-off views of release 1.4.2 in build/views/ (`VIEW_VARIANT=eco VIEW_SOURCE=... VIEWS=build/views14` for release 1.4's, `VIEW_VARIANT=scan_enable ... VIEWS=build/views141` for release 1.4.1's) |
| `make views-checks`, `views-update` | the abstract against the final DEF and the timing models against flat timing, each with a bad input; copying the rebuilt LEF and Liberty into views/ |
| `make checks`, `make checks-bad` | the project's own checks on a layout and its netlist (floorplan, isolation, spares, power intent, four-state runs, memory test, scan flush), and each on a bad input, where it must fail |
| `make check-spares`, `check-spares-bad` | the spares record of a layout: spare groups per region, the farthest cell from a group of its own domain against 200 um, the ties, open outputs, mix and domain of every group, the free loads of the `scan_en` and `test_mode` leaf nets, and the spares' count, area and leakage; a copy with a spare output joined to logic and one without a solver group must fail (part of `make checks`) |
| `make timing-record`, `power-record` | the worst paths, insertion delays, port register skew, the hub port registers against 0.1 ns from the `clk` mean at each corner, clock gate enable slacks and `scan_en` to every `SCE` pin in shift with `scan_en` free, and the power by supply net, clock gate and unit with the solver on, off and off with the ring forwarding, of the signing run at each grade (`GRADE=130` for 130 MHz; the solver-off power is held to 4.0 mW at 115 MHz and 4.5 mW at 130 MHz) |
| `make base-record`, `base-record-check`, `base-record-bad` | every instance's name, master, location and orientation of the final layout, fill included, written to build/records/base/, compared with the committed record (`BASE_RECORD`, views/1.4/mullein_hil.base), and a copy with one moved cell that must fail |
| `make signoff` | everything from a clean checkout to release 1.4's ECO'd GDS, its base record compared, release 1.4.1's metal-only change and release 1.4.2's reset change on it, release 1.4.2's RTL copy and its synthesized netlist, the views of releases 1.4 and 1.4.2, then the whole sign-off run of release 1.4.2 at 115 MHz and at 130 MHz, the own checks and scan capture runs of releases 1.4 and 1.4.2, the core reset patch and reset edge checks, the proofs of release 1.4.2's netlist against its RTL copy, the records of both runs and the base record with its bad input, and last the two-tile read and the reset assertion check, which both fail (tb/pending) |
| `make release` | the release bars of release 1.4.2's two configurations on the build of `make signoff` |
| `make unreached`, `unreached-bad` | the second testbench with one bank's and one trace buffer's test commands held off, on the RTL, and on two copies where each must fail: one without the compared bits, and one whose test start sets the trace wrappers' compared bit (mutant 8 of sign-off's draw) (part of `make ci`) |
| `make mutant-proofs` | the proofs that mutants 100 and 109 of the release 1.3 draw change no result, each with a bad input that must fail (specification, section 17.4) |
| `make sim-power`, `sim-power-bad` | the testbench's power-down and power-up run in four states on the final netlist, and on a copy with one gate enable cut (part of `make checks`) |
| `make pins-record`, `pins-record-bad` | the abstract's outline, pins and supply pins against release 1.3's (views/1.3), and two bad copies |
| `make views-diff`, `views-diff-bad` | every timing model arc against release 1.3's (`VIEW_REFERENCE=views/1.4` for release 1.4's), and a cut model that must fail |
| `make reset-assertion`, `reset-assertion-bad` | paths launched by the assertion of `core_rst_n`, `axi_rst_n` and `solver_rst_n` through the set and clear arcs into the other clock, another reset and the ports, at both grades, both functional modes and both corners, with the parasitics of release 1.4.2's sign-off runs (fails at 130 MHz, specification section 20.4); and release 1.4.1's layout, the same without the arcs and with a missing SPEF, which must fail |
| `make two-tile`, `two-tile-bad` | two tile models joined ring out to ring in, timed at the slow and fast corners of both functional modes at 130 and 115 MHz, each tile's part of the 65 ring paths against its flat timing and the ring budgets, and the chip's slew and capacitance limits at the hop (`TWO_TILE_VIEWS` for another views folder; fails on release 1.4.1's views, integration notes section 15.1); and a model without the `ring_out_valid` arcs, a missing and an unparsed result, which must fail |
| `make sim-capture`, `sim-capture-bad` | the scan capture run of a final netlist (`CAPTURE_NETLIST`) with a stuck enable pin on each register gate, redundancy proofs of the undetected faults, an aimed pattern from a capture proof for each fault found not redundant, and the fault table, expecting every gate's test enable on `scan_en` (release 1.4.1, at least 95% detected by the random patterns and every fault not proven redundant by all) or on `test_mode` (`CAPTURE_TEST_ENABLE=test_mode`, release 1.4, none detected); and a copy with one gate on the other port, where it must fail, and for release 1.4.1 the run without aimed patterns and an aimed pattern naming a spare flop, which must fail too |
| `make sim-capture-case` | both runs on stand-ins made from release 1.3's final netlist and DEF (`CAPTURE_CASE_NETLIST`, `CAPTURE_CASE_DEF`; run record fault14) |
| `make scan-enable-patch`, `scan-enable-patch-bad`, `scan-enable-rtl` | release 1.4.1's RTL change (eco/scan_enable.patch) checked to apply to rtl/, a changed copy that must refuse it, and the patched copy in build/scan_enable/rtl/ with its design description (build/scan_enable/design.json), which release 1.4.1's sign-off reads |
| `make scan-enable-equiv`, `scan-enable-equiv-bad` | the final netlist (release 1.4.2's) proved equal to release 1.4.2's RTL copy in the functional mode (`scan_en` and `test_mode` at 0), with release 1.4's synthesis stages as hints, and the same with one gate of the netlist swapped, which must fail (part of `make signoff`) |
| `make scan-enable-capture-equiv`, `scan-enable-capture-equiv-bad` | the same proof in the scan capture cycle (`test_mode` 1, `scan_en` 0), where release 1.4.1's change acts, and release 1.4's final netlist against release 1.4.2's RTL copy, which must differ at the register gates' enables (part of `make signoff`) |
| `make register-activity`, `register-activity-bad` | register power from sign-off's instance table against change counts of the testbench's workload and power runs (run g1) |

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the step sequence, number formats, ring, resets,
  power sequence, memory test, scan, floorplan, clocking, derived sizes and the verification plan.
- [doc/interface.rst](doc/interface.rst): ports, registers, words, and the outcome wherever requests meet.
- [doc/integration.rst](doc/integration.rst): what chip integration needs from the tile.
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and covering runs.
- [runs/](runs): the run table (runs.csv) and run records; runs/signoff.csv holds the figures that sign-off's record check
  compares.
