==========================================================
Run g1: register activity and power before clock gating
==========================================================

Before any gate was written, the register power of the released layout was split by register and unit, and set against
how often each register changes in the locked testbench. The power is sign-off's instance power of the workload run of
run so8 (release 1.0's layout, typical corner, 50.54 mW). The changes come from the testbench's ``workload`` and
``power`` runs on the RTL of commit 9902b65 (release 1.1 folded into the RTL), with every register of the tile dumped.
``scripts/register_activity.py`` joins the two (``make register-activity``, with POWER_TABLE naming the table), and fails
on a missing file, an unparsed line or a register of the table that the dump lacks (a table cut short on one row was
caught). Its full tables are runs/g1_registers.txt (483 registers) and runs/g1_units.txt, both generated.

A change count is a lower bound of a register's load cycles, since a load of an equal value is not seen. Steps are
counted from the rising edges of the sequencer's ``issuing`` flag (199 steps of 156 cycles). The solver-off columns count
1,441 ``clk`` cycles with ``solver_clk_en`` low in the power run, outside the resets.

1 Units
=======

The units of the tile are given in the following table. Power is that of the unit's flops. "Any change" counts the
cycles in which any register of the unit changed, and "weighted" is the mean of its registers' change counts weighted by
flops, which is the share of clock pin activity that a gate on each register could remove.

==========================  ======  ======  =====  ==========  ================  ==================  ===================
Unit                        Clock   Flops   mW     Share       Any change/step   Weighted/step       Weighted/1000 off
==========================  ======  ======  =====  ==========  ================  ==================  ===================
``u_ring``                  clk     519     2.72   8.7%        156               28.2                185
``u_hub``                   clk     559     2.37   7.6%        10.0              2.3                 0
``u_trace``                 clk     311     1.58   5.1%        142               28.5                0.4
``u_regs``                  aclk    153     0.35   1.1%        0                 0                   1.3
``u_mbist``                 clk     56      0.28   0.9%        0                 0                   0.02
reset synchronizers         both    6       0.03   0.1%        0                 0                   under 1.4
``g_lane[0]``, ``[1]``      clk     1,089   5.10   16.4%       155               31.8                0
``g_lane[2]``, ``[3]``      clk     989     4.62   14.8%       155               34.4                0
``u_tree``                  clk     580     3.02   9.7%        149               104                 0
``u_seq``                   clk     304     1.35   4.3%        156               31.7                0
==========================  ======  ======  =====  ==========  ================  ==================  ===================

The lane rows are per lane. The 6,644 flops draw 31.13 mW, 7.33 mW in the 1,604 always-on flops and 23.80 mW in the 5,040
solver flops, about 4.3 to 4.5 uW a flop whether it loads or not. ``u_ring.in_data`` changes in every cycle only because the
testbench drives random ring data while ``ring_in_valid`` is low, and ``u_ring``'s solver-off activity is the ring traffic
of the power run.

2 Registers by change rate
==========================

The flops are counted by changes a step in the workload in the following table. About 77% change at most once a row (24
changes a step at four lanes), and only 23% change more often.

==================  =========================  =========================
Changes a step      Always-on flops            Solver flops
==================  =========================  =========================
0                   455 (28%)                  1,816 (36%)
1 or fewer          630 (39%)                  328 (7%)
6 or fewer          248 (16%)                  969 (19%)
24 or fewer         134 (8%)                   539 (11%)
48 or fewer         1                          17
more than 48        136 (9%)                   1,371 (27%)
==================  =========================  =========================

With the solver off, 1,159 of the 1,604 always-on flops did not change at all and 196 changed at most once in 1,000
cycles. The solver's flops never changed there, since ``u_clk_sw`` stops their clock.

3 Groups and expected figures
=============================

Section 18 of the specification takes its groups from these tables. Every register of 16 or more flops whose changes are
at most one a row gets its own gate (histories, sources, element table entries, probe slots, tree stages, hub, ring and
trace registers). The lane pipeline stages, which change in most cycles of a step, get gates on their stage valids so that
they are idle while the solver is powered and waiting. Registers that load in every cycle of a step (sequencer counters,
the issue register, the row tag shift register) and the flags that drive enables stay ungated.

Weighted by flops, the gated solver registers are idle in about 3,900 of 4,730 flop cycles, about 17 mW of clock pin power
at 4.3 uW a flop, less about 1.6 mW for the gates. The always-on gates remove most of the 7.3 mW of always-on flop power.
The estimate for the workload was about 31 mW against the goal of 38.0 mW, and for the always-on power with the solver
off about 2.5 mW against 4.0 mW (specification, section 18.7).

4 Limits of the method
======================

The power table averages the whole 81,876-cycle workload run, of which stepping is 38%, while the change counts cover the
stepping window only. The dumps come from an RTL run with seed 1 and sign-off's activity from its own netlist run, so their
random ring traffic differs slightly (2,318 and 2,278 ring words forwarded). 2,378 flops have no load enable in the
netlist, so their changes follow their data rather than a load condition. The solver-off cycles of the power run include
power sequencing writes and ring traffic, so they are not the still state of the solver-off power record.
