run,date,commit,stage,lanes,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,logic_cells,notes
s1-lanes,2026-12-23,118606f,synthesis,4,-1.156,,,,,652334,40118,first synthesis; ideal clocks
s1-lanes,2026-12-23,118606f,synthesis,5,-1.435,,,,,731760,45906,first synthesis; ideal clocks
s1-lanes,2026-12-23,118606f,synthesis,6,-1.172,,,,,807931,51472,first synthesis; ideal clocks
s1-lanes,2026-12-23,118606f,synthesis,7,-1.188,,,,,881959,57159,first synthesis; ideal clocks
s1-lanes,2026-12-23,118606f,synthesis,8,-1.189,,,,,954828,62811,first synthesis; ideal clocks
p1,2026-12-23,7b873c5,placement,4,-0.969,-9.221,-0.465,3129,,805880,,grids joined and banks strapped; rail via stacks four cuts across; Metal2 and Metal3 adjustment 0.3; ideal clocks
p2,2026-12-23,7b873c5,placement,4,-0.201,-0.315,-0.464,2090,,805880,,setup repair before detailed placement; ideal clocks
p3,2026-12-23,7b873c5,placement,4,-0.224,-0.660,-0.547,30,,807150,,TopMetal1 adjustment 0; ideal clocks
c1,2026-12-23,7b873c5,clock tree,4,-2.027,-18.188,0.100,,,,,flow constraints; WNS on test_mode to scan_out feed-through; register paths +0.209
r1,2026-12-23,7b873c5,detailed route,4,,,,449,25791,,,from c1; all markers Minimum Cut on single-cut bank strap vias; not finished
c2,2026-12-23,7b873c5,clock tree,4,-2.108,-101.026,0.100,,,,,aclk tree 1.3 ns before clk; clk to aclk paths -0.998
c3,2026-12-23,7b873c5,clock tree,4,-2.118,-19.004,0.100,,,,,11 buffers at the aclk root; only the test_mode feed-through fails
r3,2026-12-23,7b873c5,final,4,-1.960,-17.614,-0.017,69,0,845777,52995,from c3; extracted parasitics; WNS on test_mode to scan_out feed-through; register paths +0.206
r4,2026-12-23,7b873c5,final,4,-1.923,-17.261,-0.009,80,0,880788,56378,from floorplan; margins setup 0.35 hold 0.2 slew and load 20%; port buffers; sign-off setup +0.043 hold +0.051 (slack and clocks pass; electrical fails on 5 pins)
r5,2026-12-23,13f39ad,final,4,0.279,0.000,-0.024,66,1,843741,53447,core sized for scan flops (2236.32 x 1493.10 um); clamp rows; east trace buffers flush; hold margin 0.1; slew and load repair at global route; test_mode to scan_out false path in the flow; sign-off setup +0.209 hold -0.017 (2 endpoints) and one load of 317 fF
e1,2026-12-23,13f39ad,eco,4,0.272,0.000,0.090,,0,847994,53900,from r5; hold and electrical repair on extracted parasitics; 443 hold buffers; 624 cells changed; sign-off slack electrical and clocks pass (setup +0.013 hold +0.071)
so1,2026-12-23,13f39ad,sign-off,4,0.043,,0.051,,0,880788,40108,whole sign-off of r4 (configuration ce87003): FAIL on structure crossings electrical sdc gatesim rtl mutants record; drc lvs ir power pass; run so1
so2,2026-12-24,394e815,sign-off,4,0.013,,0.071,,0,847994,,whole sign-off of e1 (configuration 9d398fe): 27 pass; rtl FAIL on two RTL names; run so2
f2,2026-12-24,3c7b299,eco,4,0.235,0.000,0.067,,0,,,packed row-tag chain; sign-off rtl pass; electrical FAIL on one trace buffer pin (1.066 ns); run f4 record
f4,2026-12-24,2e2c100,eco,4,0.227,0.000,0.084,2,0,853982,40169,trace-row buffers (78) and a second ECO round; flow overflow at placement 2 tracks; run f4 record
so3,2026-12-24,2e2c100,sign-off,4,0.181,,0.042,,0,853982,40169,whole sign-off of f4 (configuration f7a6eb1): SIGNOFF OPEN; 28 pass; only the locked step goal open; IR 0.35%; 50.4 mW; run so3
so4,2026-12-24,f8ba5fa,sign-off,4,0.181,,0.042,,0,853982,40169,make signoff from a clean clone in 39 min: same figures as so3; record PASS; own checks pass; run so4
rel0,2026-12-24,53c074b,release,4,0.181,0.000,0.042,,0,853982,40169,release bars on layout f4 with the four-lane limits: SIGNOFF PASS; 30 pass; 7.4 min; no record (a trial)
lanes-bench,2026-12-24,795ac7e,bench,4-8,,,,,,,,all eleven runs pass at LANES 4 to 8 with watchdogs from K; step cycles 156 132 108 108 84; run lanes-bench
b1,2026-12-24,795ac7e,bench,4,,,,,,,,ring port reset with and without the host rule; solver resets with the clock gated; mutants 27/30 16/20; run b1
v1,2026-12-24,b893d5c,views,4,,,,,,,,corner SPEF scaled 1.12/1.00/0.88; six models within 3.5 ps of flat timing; LEF check 15/15; rebuilt 7/7; run v1
t1,2026-12-24,c14a0f2,record,4,0.181,0.000,0.042,,,,,timing record of f4 on so3 parasitics equal to sign-off; strip 76.9% solver 40.4%; solver-off power 11.7 mW; run t1
a1,2026-12-24,022ec15,own checks,4,,,,,,,,acceptance runs on the f4 netlist pass; every bad input caught (six missed before); run a1
b2,2026-12-24,695befa,bench,4,,,,,,,,race in the trace sweep fixed; switch to the new word expected at the offset from K; missing bypass caught; run b2
m1,2026-12-24,2fa20b2,bench,4,,,,,,,,second testbench with bound memory faults and pin check: mutants 29/30 18/20; coverage 99.4% 98.4%; run m1
so5,2026-12-24,b0252d9,sign-off,4,0.181,0.000,0.042,,0,853982,40169,make signoff from a clean clone in 55 min: SIGNOFF PASS; 31 pass; DEF equal to f4; 50.54 mW; mutants 29/30 18/20; own checks pass; run so5
rel1,2026-12-24,b0252d9,release,4,0.181,0.000,0.042,,0,853982,40169,make release on the so5 build: SIGNOFF PASS with the release bars; 9.8 min; main bench alone 27/30 16/20; run rel1
so6,2026-12-24,1daf1aa,sign-off,4,0.181,0.000,0.042,,0,853982,40169,make signoff from a clean clone in 53 min: SIGNOFF PASS; 31 pass; DEF equal to f4; figures equal to so5; own checks pass; run so6
rel2,2026-12-24,1daf1aa,release,4,0.181,0.000,0.042,,0,853982,40169,make release on the so6 build: SIGNOFF PASS with the release bars; 10.0 min; run rel2
so7,2026-12-24,8d07f62,sign-off,4,0.181,0.000,0.042,,0,853982,40169,make signoff from a clean clone in 49 min: SIGNOFF PASS; 31 pass; DEF equal to f4; figures equal to so6; own checks pass; run so7
rel3,2026-12-24,8d07f62,release,4,0.181,0.000,0.042,,0,853982,40169,make release on the so7 build: SIGNOFF PASS with the release bars; 9.1 min; run rel3
bc1,2026-12-24,64db915,sign-off,4,0.181,0.000,0.042,,0,854860,40240,release 1.1 ECO bist_compared (rerouted nets on Metal2 to Metal4): 30 checks pass; record had no row; 41 cells added; 0 moved; 281 nets rerouted; run bc1
bc2,2026-12-24,7ef0a2a,eco,4,0.181,0.000,0.042,,,854860,40240,release 1.1 ECO with new clock sinks on leaf nets only: clock skew 0.293 -> 0.269 ns; port skew 0.209 -> 0.186 ns; frozen; slack; clocks; electrical pass; 41 cells added; 0 moved; 281 nets rerouted; run bc2
so8,2026-12-24,c0a3649,sign-off,4,0.181,0.000,0.042,,0,854860,40240,make signoff from a clean clone in 100 min: SIGNOFF PASS for release 1.0 (31 pass; DEF equal to f4) and release 1.1 (32 pass; 41 cells added; 0 moved; 281 nets rerouted); own checks pass; 62 bad inputs caught; run so8
rel4,2026-12-24,c0a3649,release,4,0.181,0.000,0.042,,0,854860,40240,make release on the so8 build: SIGNOFF PASS with the release bars for releases 1.0 and 1.1; 16.4 min; run rel4
fd1,2026-12-24,a226929,sign-off,4,0.136,0.000,0.026,,0,857493,40240,release 1.1 folded into the RTL and laid out again: SIGNOFF PASS (31 pass) after the exceptions record was renewed; own checks pass; 51.36 mW; run fd1
g1,2026-12-24,9902b65,analysis,4,,,,,,,,register power and change counts before gating: 6644 flops; 31.13 mW of register power; 77% change at most once a row; run g1
g2,2026-12-24,,eco,4,-0.146,,-0.048,,,,34618,first gated layout: 18.08 mW; port skew 0.216; clock skew 0.382; hub_in_valid paths miss in solver_off; run g2
g7,2026-12-24,,eco,4,0.043,,-0.071,,,,,hub input select on hub_in_valid; trace gates 0.2 ns behind their macros: 20.05 mW; clock skew 0.561; run g2
g10,2026-12-24,,eco,4,-0.138,,0.024,,,,,stale hold cells removed in the ECO: 17.45 mW; port skew 0.328; run g2
g13,2026-12-24,,eco,4,-0.008,,-0.008,,,,,gates aligned at the tree; ECO hold margin 0.08: 17.46 mW; port skew 0.327; clock skew 0.491; solver-off 3.20 mW; run g2
g16,2026-12-24,bb9713f,eco,4,-0.078,,0.055,,,832811,34635,frozen outline of release 1.0: 18.11 mW; solver-off 3.52 mW; port skew 0.388; clock skew 0.683; run g2
so9,2026-12-25,1eeec36,sign-off,4,-0.078,,0.055,,0,832811,34635,make signoff from a clean clone in 50 min: SIGNOFF OPEN (30 pass; slack and goals open in tb/pending); DEF equal to g16; own checks pass; 36 bad inputs caught; 18.11 mW; solver-off 3.52 mW; run so9
rel5,2026-12-25,3bd4f9f,release,4,-0.078,,0.055,,0,832811,34635,"make release on the so9 build: SIGNOFF FAIL (30 pass; slack and goals fail, the release bars admit nothing open); 9 min; run so9"
g17,2026-12-25,,eco,4,0.239,,0.062,,,,,ECO on g16's route (uncommitted trial of 90687ed): solver branch 4 buffers at u_clk_sw; trace holding buffers trimmed; hold repair without the largest delay cells: 18.06 mW; port skew 0.165; clock skew 0.605; electrical fails (trace buffer 4 A_DIN[20] and B_REN slew); run g17
g18,2026-12-25,,eco,4,0.248,,0.029,,,,,g17 with early gates buffered (uncommitted trial of 90687ed) and stale hold cells before the trace rows: 18.06 mW; port skew 0.146; clock skew 0.436; electrical pass; hold 0.0007 ns short; run g17
g19,2026-12-25,90687ed,eco,4,0.245,,0.072,,,,,g18 with a third ECO round: 18.06 mW; port skew 0.149; clock skew 0.448; every goal met on the subset; run g17
so10,2026-12-25,ae31ac1,sign-off,4,0.245,,0.072,,0,833360,34635,make signoff from a clean clone in 60 min: SIGNOFF PASS (32 pass); DEF equal to g19; own checks pass; 36 bad inputs caught; 18.06 mW; solver-off 3.50 mW; port skew 0.149; clock skew 0.448; run so10
rel6,2026-12-25,ae31ac1,release,4,0.245,,0.072,,0,833360,34635,make release on the so10 build: SIGNOFF PASS (32 pass at the release bars); 10 min; run so10
base130,2026-12-25,db25c04,sign-off slack,4,-0.750,-147.1,,,,,,release 1.2 layout g19 timed at 130 MHz: 472 endpoints miss (trace read 192 at -0.696; hub input 245 at -0.688; bank to multiplier 18 at -0.366; hub outputs 8 at -0.120); run base130
place130,2026-12-25,db25c04,placement,4,-0.484,-18.69,,,,,,release 1.2 RTL placed for 130 MHz with ideal clocks: only the trace read misses (187 endpoints); run base130
k4,2026-12-25,ff3fab6,eco,4,-0.567,-52.690,0.049,,0,,,designed clock tree at 130 MHz (2 solver buffers at the tree stage): sign-off subset at 130 MHz; clock latency 2.512; clock skew 0.442; port skew 0.140; misses are trace read and hub input paths; run k7
k6,2026-12-25,645fd59,eco,4,-0.538,-56.310,0.039,,0,,,k4 with 11 aclk trunk stages and gates aligned on the global route: clock latency 2.428; clock skew 0.311; port skew 0.143; ECO clock corrections none; hub registers -0.128 to +0.094 off the clk mean; run k7
k7,2026-12-25,b666501,eco,4,-0.579,,0.062,,0,,,k6 with register gates aligned within 0.04 ns on the global route: clock latency 2.426; clock skew 0.329; port skew 0.132; ECO clock corrections none; hub registers -0.130 to +0.048 off the clk mean; run k7
l1,2026-12-25,ae8561c,eco,4,0.305,,0.043,,,,,first release 1.3 layout at 130 MHz: trace read registers 0.4 ns late from the release 1.2 holding rule (clock skew 0.637); ECO clock corrections find nothing; 17.03 mW at 115 MHz; run l1
l2,2026-12-25,af498ba,eco,4,-0.039,,0.037,,,,,trace read gates aligned and ECO clock corrections retired: hub_in_data[19] capture flop far from its pin; 19.16 mW; run l1
l3,2026-12-25,44d52ba,eco,4,0.104,,0.024,,,,,clock tree of run k7: hold and port skew (0.264) miss at hub capture flops left where placement put them; clock skew 0.422; latency 2.512; run l1
l4,2026-12-25,8fa58af,eco,4,0.274,,0.039,,,,,hub port registers under their pins: every release 1.3 goal met on the subset at 130 MHz (latency 2.903; clock skew 0.292; port skew 0.134; 19.92 mW); run l1
tn1,2026-12-25,8fa58af,eco,4,0.008,,0.050,,,,,l4 with the north band's clk loads on nine taps fed from the root (change not kept): clock latency 2.910; clock skew 0.287; port skew 0.136; 20.36 mW; the builder's tree on the root net kept two stages ahead of the west head and the two solver buffers; run tn1
tn2,2026-12-25,8d6f4f2,eco,4,0.214,,0.067,,0,,,the west head on its own held root and the taps and east head on a second root: clock latency 2.533 (l4 2.903); clock skew 0.328; port skew 0.143; 20.43 mW; one solver buffer; hub registers -0.116 to +0.001 off the clk mean; run tn1
tn3,2026-12-25,8d6f4f2,eco,4,-0.164,,0.034,,0,,,tn2 with a buf_1 at the clock pin of hub port registers leading the clk mean by 0.04 ns (change not kept): clock latency 2.512; hub registers -0.063 to +0.018; setup misses at u_rst_core to u_regs.s_axi_rdata[19] through a data path with 1.3 ns slews; run tn1
tp1,2026-12-25,ecad21a,eco,4,0.428,,0.039,,,,,tn2 with the north-band taps and the aclk trunk on sg13g2_buf_8: solver-off always-on 4.300 mW at 130 MHz (tn2 4.685); 19.59 mW; latency 2.447; clock skew 0.308; port skew 0.170; every hub register within 0.1 ns of the clk mean; final layout of release 1.3; run tn1
l4f,2026-12-25,d049603,sign-off 130,4,0.274,,0.039,,0,827011,34197,whole sign-off at 130 MHz on layout l4: SIGNOFF FAIL on record alone (no row for mullein_hil_130 yet); 30 checks pass; DRC 0; LVS 11/11; IR 0.177%; mutants 29/30 and 17/20; every 1.3 goal met; 62 min; run l1
so11,2026-12-25,4bdd670,sign-off,4,1.217,,0.067,,,,,make signoff from a clean clone on layout tn2: stopped during the 115 MHz run once the power record read tn2's solver-off always-on power at 4.685 mW (130 MHz) over the goal; run tn1
so12,2026-12-25,373f03d,sign-off,4,0.428,,0.039,,0,831919,34197,make signoff from a clean clone in 95 min: SIGNOFF PASS at 115 MHz (32 pass) and at 130 MHz (31 pass); DEF equal to tp1; own checks pass; 41 bad inputs caught; 19.59 mW at 130 MHz and 17.33 at 115; solver-off 4.30 and 3.80 mW; run so12
rel7,2026-12-25,373f03d,release,4,0.428,,0.039,,0,831919,34197,make release on the so12 build: SIGNOFF PASS at the release bars at 115 MHz (32 pass) and 130 MHz (31 pass); 23 min (first attempt: faults check failed on a full disk); run so12
tb14,2026-12-25,15601e2,bench,4,,,,,,,,mutants 30/30 and 18/20 (16 caught by the port order check of the memory fault testbench and 90 by the test length reads of run mbist); 100 and 109 proved to change no result (make mutant-proofs at 383c50b); coverage 99.5% 98.7%; 28 faults caught; run tb14
p14d,2026-12-25,8c253b0,ECO,4,0.265,,0.065,,,,,release 1.4 layout with 90 spare groups and designed test trees: sign-off subset at 130 MHz meets every goal; the metal-only change on it moved both gate-enable roots off one long test_mode net and routed two neighbours again; run p14
p14e,2026-12-25,8c253b0,ECO,4,-0.002,,0.050,,,,,taps for the gate-enable roots; the change touched two scan_en nets only; setup missed at 130 MHz from u_rst_core to u_regs.s_axi_rdata (data pins moved back onto the reset tree by repair; 1.29 ns of slew); run p14
p14g,2026-12-25,2396ca8,ECO,4,0.493,,0.044,,,,,"held test and reset trees, sized tree buffers, reset path repair; electrical clean after a second ECO round; timing record: hub_out_valid 0.117 ns from the clk mean and 0.670 ns on the reset path; run p14"
p14h,2026-12-25,a498147,ECO,4,0.323,,0.016,,,,,hub register clock buffer; the ECO stopped after three rounds with 310 fF and 0.043 ns hold on its own extraction (sign-off: 332 fF and 0.016 ns); run p14
p14i,2026-12-25,a498147,ECO,4,0.316,,0.041,,,,,up to five ECO rounds: slack and electrical clean; reset path 1.087 ns on a wire-bound net; run p14
p14l,2026-12-25,b03ed56,ECO,4,0.325,,0.064,,0,849547,,release 1.4 final layout: midpoint repeaters on the reset path (0.393 ns) and the ECO routed until clean; sign-off subsets meet every goal at both grades; spares record 193.8 um; run p14
se1,2026-12-25,782443a,sign-off subset 130,4,0.325,,0.064,,,849547,,release 1.4.1 at 130 MHz: slack clocks electrical power structure routing pass; frozen failed on the layers list (it names the layers held); equivalence left 45 multiplier registers undecided; run so14
se2,2026-12-25,ad35834,sign-off subset 130,4,,,,,,,,release 1.4.1 at 130 MHz: frozen passes with the held layers listed (cells added removed moved resized 0; 4 nets rerouted); run so14
so14,2026-12-25,bc2f0ac,sign-off,4,0.325,,0.064,,0,849547,34197,whole sign-off of release 1.4 on layout p14l: 30 passed at 130 MHz and at 115 MHz; record failed on release 1.3's rows (renewed then passed) and faults errored on a second pending list (then passed 28/28); DRC 0; LVS 11/11; IR 0.178%; release 1.4.1 at 130 MHz: 30 passed with frozen and goals; equivalence open; always-on power solver off 4.544 and 4.020 mW missed; run so14
p15a,2026-12-25,3493160,ECO,4,0.437,,0.048,,0,847292,,release 1.4 layout with the tree builder's skew bound at 0.2 ns (the setting committed in ec50bf7): always-on power with the solver off 4.235 mW at 130 MHz and 3.747 at 115; timing record failed on u_hub.hub_out_valid 0.121 ns from the clk mean; run p15
p15b,2026-12-25,ec50bf7,ECO,4,0.101,,0.055,,0,847245,,release 1.4 final layout: early hub port registers get as many clock buffers as bring them to the mean (0.066 ns worst); always-on power 4.224 and 3.737 mW; setup at 130 MHz +0.101 ns; run p15
so15,2026-12-25,cd682d2,sign-off,4,0.101,,0.055,,0,847245,34197,make signoff on a clean clone (build steps on e1e49ac; DEFs equal the development build's; base record passes): release 1.4 SIGNOFF PASS at 115 MHz (32) and 130 MHz (31); release 1.4.1 SIGNOFF OPEN at both grades (31 passed; equiv undecided on 45 multiplier registers; the project's own proof against the patched RTL passes); always-on power solver off 4.224 and 3.737 mW; make release passes release 1.4 and fails release 1.4.1 on the open equiv; run so15
so16,2026-12-25,dde2129,sign-off,4,0.101,,0.055,,0,847245,34197,make signoff on a clean clone (build steps on cc9dd9a; DEFs equal run so15's): release 1.4 and release 1.4.1 SIGNOFF PASS at 115 MHz and 130 MHz; release 1.4.1 against release 1.4's synthesized netlist with the patched RTL read through its own design description; capture proof of the change passes and release 1.4's netlist differs; scan capture 444 of 444 with three aimed patterns; make release passes all four (at 020bd41); make two-tile fails at the ring hop (ring input capacitance; listed); run so16
rs1,2026-12-26,327bc0d,check,4,-0.927,,0.375,,,,,reset assertion check: release 1.4.1 fails at both grades (-2.868 ns at 115 MHz; -3.871 ns at 130 MHz); three branch-only ECO designs did not route on the Metal2-Metal3 layers kept in release 1.4.1's database and one rerun missed at both grades; release 1.4.2 (early synchronizers; solver synchronizer beside u_clk_sw; solver clamp branch) passes at 115 MHz (least +0.076 ns) and misses at 130 MHz at six ends (worst -0.927 ns); run rs1
so17,2026-12-26,ac0d4b5,sign-off,4,0.154,,0.031,,0,850340,34197,sign-off of release 1.4.2 on the development build (layout at 327bc0d; DEF 4454ff7a...): SIGNOFF PASS at 115 MHz (31) and 130 MHz (31) with --record; setup +1.157 and +0.154 ns; hold +0.031 ns; clock skew 1.788 ns by the early synchronizers; power 17.48 and 19.76 mW; always-on power solver off 3.757 and 4.246 mW; own checks pass but the two-tile read (304 misses) and the reset assertion check at 130 MHz; make release passes both (at 9607ffb); run so17
rs2,2026-12-26,2ae0555,check,4,-0.714,,0.688,,,852267,34275,reset assertion repair without early clocks on release 1.4.1's routed tile: a1 core branch (fails at 115 MHz; -1.398 ns at hub_out_data[3]); a2 synchronous core reset on the hub flags (115 MHz -0.027 ns; hub_in_ready took a word in reset); a3 narrowed patch with buffers of their own for hub_in_ready and hub_out_valid (115 MHz -0.111 ns); a4 with 42 stages sized on the crossing paths passes at 115 MHz (least +0.289 ns) and misses at 130 MHz (worst -0.714 ns); clock skew 0.348 ns; final DEF f308ec29...; run rs2
so18,2026-12-26,9b73b2e,sign-off,4,0.277,,0.095,,0,852267,34275,make signoff on a clean clone (DEFs of releases 1.4, 1.4.1 and 1.4.2 equal the development build's; 1.4.2 f308ec29...): release 1.4.2 SIGNOFF PASS at 115 MHz (32) and 130 MHz (32) with the record compared; clock skew 0.348 ns; setup +1.278 and +0.277 ns; hold +0.095 ns; power 17.50 and 19.78 mW; always-on power solver off 3.764 and 4.254 mW; the run stopped at the capture proof's bad input, fixed at 82adcfc and the rest of the recipe run on the same build; reset assertion passes at 115 MHz and fails at 130 MHz (worst -0.714 ns); two-tile 294 misses; not signed off at either grade; run so18
