=====================================================
Run a1: acceptance runs on the netlist of layout f4
=====================================================

The acceptance runs of the requirements are the project's own four-state
simulations of the final netlist: the solver-off run, the run after reset,
the memory test and the scan flush. They ran in
``make checks checks-bad`` on layout f4 (``eco/6_final.def`` and
``eco/6_final.v``) at 3 threads, with the checks of commit 022ec15. Every
own check passed and every bad input was caught, in 336 s for the whole
command. The solver-off, reset and memory test benches also
ran on the RTL (``SIM_DESIGN=rtl``) with their bad inputs, in 5 s.

1 Acceptance runs
=================

The runs on the f4 netlist are listed in the following table. Each time is
that of its make target, and the simulated length is given in cycles of
``clk``.

===========  ===================================================================  =======  ========  =============
Run          Checks                                                               Verdict  Time      Simulated
===========  ===================================================================  =======  ========  =============
Solver off   every net that the solver domain drives into another domain (59)     PASS     13 s [1]  5,661 cycles
             forced unknown after the power-down sequence. No output of the
             tile unknown, STATUS, MBIST_STATUS and CFG_DATA as specified,
             173 random ring words in 200 cycles forwarded in order with 3
             cycles of latency, then again with ``ring_enable`` set and the
             own tile's words removed, all 48 trace entries of 8 steps equal
             to the probes that produced them and TRACE_POINTER unchanged
Reset        minimum-length reset from the unknown start state, every output      PASS     0.4 s     617 cycles
             known for 400 cycles, every register at its reset value, then
             power-up with STATUS, MBIST_STATUS and two solver tables read
Memory test  March C- on all ten macros, every pass bit named by its macro,       PASS     12 s [1]  13,463 cycles
             a marker in each bank and both end entries of each trace buffer
             cleared by the test
Scan flush   chain table traced from the netlist (12 chains, every flop on a      PASS     3 s       1,468 shifts
             chain), zero fill, then 0110 and random bits of its own in each
             chain, checked at its traced length
===========  ===================================================================  =======  ========  =============

[1] Of which 10 s reads the layout for the solver forces and the macro names.
The simulator alone took 2.8 s, 0.7 s, 2.1 s and 0.8 s for the four runs.

Some lines from the reports::

    hooks: 59 solver outputs read outside the solver, 60 clamps, 4 banks, 6 trace buffers
    ring with ring_enable 1: 130 words forwarded, 37 own words removed
    MBIST_STATUS 003f0f02 after 63 polls (62 busy): done 1 refused 0 bank_pass 00001111 trace_pass 111111
    chain 9: 725 flops, 6 ones and 10 zeros checked
    SCAN CHAINS PASS (14 targets)

2 Gaps found and closed
=======================

The solver-off run read the trace entries back, but the bank test had left
every coefficient at 0, so each entry held only its step's tag, and the
entries read with the solver off were compared with the same run's earlier
reads. The run now loads coefficients of 1 and -1 that copy the hub samples
to the probe rows, so every entry holds a known random value and is
compared with it before and after the power-down. The ring check had no
latency, burst or removal case. The forces came from the clamp inputs, so a
solver output that bypassed the clamps was never made unknown. They now come
from the layout's solver group, which gives the same 59 nets on f4, and the
hooks refuse a layout and netlist of different runs.

The reset run watched 8 of the 14 outputs and held the resets low from time
0, longer than the minimum. It now starts from running clocks, asserts both
resets for exactly 4 ``aclk`` edges, watches every output and reads every
register. After power-up it reads the solver's reset state through the
opened clamps.

The memory test named no macro and had one fault, in lane 2's bank. Trace
buffer faults were added, one in the array and one in the port B read data,
which only the port B pass can see. A probe found that a bank which never
receives a test command reports PASS, because its pass bit is only the
absence of a failed compare. The bench now also checks that the test cleared
a marker word in every bank and both end entries of every trace buffer.

The scan flush shifted the same bits into all twelve chains. Chains 0 to 8
are all 560 flops long, so two of them swapped at their ports passed. Each
chain now gets its own bits, and the chain table check counts the flops left
off every chain.

3 Bad inputs
============

Each bad input and the failure that it produced are given in the following
table. Netlist faults are written by ``derive_bad.tcl`` into a copy of the f4
netlist. The RTL faults are forces of ``tests/cases/checks/rtl_faults``,
and the memory faults act on the kit's behavioural SRAM model in both.

============================================  ===================================================================  =======  ======
Bad input                                     Failure seen                                                         Netlist  RTL
============================================  ===================================================================  =======  ======
``scan_out[0]`` clamp removed                 ``FAIL scan_out is c0X with the solver off``                         caught   caught
netlist without that clamp, good layout       ``FAIL 1 cells of the layout are not in the netlist``                caught   n/a
``solver_idle`` clamp removed (bit 46)        ``FAIL STATUS with the solver off reads 0000000X``                   caught   caught
trace buffer 3 read data on the solver reset  ``FAIL trace 3 entry 0 reads 00000000 with the solver off``          caught   caught
``ring_out_valid`` on the solver reset        ``FAIL 173 ring words were not forwarded, 0 were``                   caught   caught
``s_axi_bvalid`` register without reset       ``FAIL s_axi_bvalid is X after reset``                               caught   caught
``hub_out_data[7]`` register without reset    ``FAIL hub_out_data is X0 after reset``                              caught   caught
``couple_mask[2]`` register without reset     ``FAIL RING reads 00100X00``                                         caught   caught
row scale 0 bit 2 without reset               ``FAIL CFG_DATA row scale 0 reads 0000000X``                         caught   caught
bank 2 bit stuck at 1                         ``FAIL macros not passed: bank 2 (u_solver.g_lane[2]...)``           caught   caught
trace buffer 4 bit stuck at 0                 ``FAIL macros not passed: trace buffer 4 (u_trace...)``              caught   caught
trace buffer 1 port B read bit held at 1      ``FAIL macros not passed: trace buffer 1 (u_trace...)``              caught   caught
bank 1 without test commands                  ``FAIL bank 1 (...) marker word after the test reads 0000a5c3``      caught   caught
trace buffer 2 without test commands [2]      ``FAIL trace buffer 2 (...) entry 0 after the test reads xxxxxxxx``  caught   caught
scan enable of one chain 0 flop tied low      ``FAIL chain 0 (length 560): shift 0 gave x``                        caught   n/a
``scan_out[0]`` and ``scan_out[1]`` swapped   ``FAIL chain 0 (length 560): shift 566 gave 0, expected 1``          caught   n/a
one flop taken off chain 0                    ``flops on no chain 1``                                              caught   n/a
============================================  ===================================================================  =======  ======

[2] In the netlist its pass bit also reads unknown, while the RTL reports
PASS for it.

The memory faults each fail their own macro and no other. The layout
checks' bad inputs (floorplan, isolation, power intent) were caught in the
same command.

The earlier checks (``scripts/`` as of commit 53c074b) were run on the same
bad netlists where their benches could take them, with the results given
below. For the bank without test commands, one force line was added to the
earlier memory test bench.

==========================================  ===============  ==========
Bad input                                   Earlier checks   Run a1
==========================================  ===============  ==========
``solver_idle`` clamp removed               PASS (missed)    caught
trace buffer 3 read data on solver reset    caught           caught
``ring_out_valid`` on solver reset          caught           caught
``hub_out_data[7]`` without reset           PASS (missed)    caught
``couple_mask[2]`` without reset            PASS (missed)    caught
row scale bit without reset                 PASS (missed)    caught
scan ports 0 and 1 swapped                  PASS (missed)    caught
bank 1 without test commands                PASS (missed)    caught
==========================================  ===============  ==========

4 Not judged and open
=====================

With the clamps open, ``scan_out[8:0]`` show the last flop of each solver
chain. Seven of them hold data that no reset defines, so the netlist shows
``scan_out 000xxxx0xxx0`` after power-up, while the RTL ties the port low.
The reset run therefore judges only ``scan_out[11:9]`` once the clamps open.
The interface does not yet say that ``scan_out`` is defined only with
``test_mode`` = 1.

On silicon, MBIST_STATUS cannot tell a tested macro from one that its test
commands never reached, since both report a pass. Only the simulation's
marker check shows the difference. The RTL is frozen, so this stays a listed
weakness.

The scan flush has no RTL form, because the RTL has no chains. The RTL hooks
are written for four lanes. The index of the ``solver_idle`` clamp is fixed
in the bad input. No run was made at another lane count, and the whole
sign-off was not run.
