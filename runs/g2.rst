=====================================================
Runs g2 to g16: layouts of the gated tile
=====================================================

The gated RTL (commit b16fb92 and its trial forms) was laid out with the release 1.1 flow and judged after each change by
sign-off's slack, clock, electrical, power and goal checks on the ECO'd layout, and for power also by the project's
solver-off record. All runs used 8 threads except g9. The figures below are sign-off's (slow corner for setup, every corner
for hold, typical corner for power).

1 Runs
======

The runs, what each changed and what it showed are given in the following table.

=====  ==========================================================  ========  ========  =======  ======  ======  ==========
Run    Change                                                      Setup     Hold      Power    Port    Clock   Decision
                                                                   (ns)      (ns)      (mW)     skew    skew
=====  ==========================================================  ========  ========  =======  ======  ======  ==========
g2     first layout: gates at their registers' centres, test_mode  -0.146    -0.048    18.08    0.216   0.382   continue
       to the test enables untimed in the flow
g3     tree from strong cells only (buf_list); setup at the tree   --        --        --       --      --      dropped
       -0.118 ns against +0.274 ns
g4     hub input and output registers in four gated quarters; the  --        --        --       --      --      hold back
       flow's -0.655 ns: trace read registers clocked 0.15 ns                                                   trace gates
       before their macros
g7     hub input registers select on hub_in_valid alone behind     +0.043    -0.071    20.05    0.220   0.561   continue
       the ready gate; trace read gates held 0.2 ns behind their
       macros
g9     trace gates 0.12 ns behind, ECO delay cells for leftover    -0.159    +0.009    --       0.276   0.521   4 threads,
       hold misses                                                                                               not compared
g10    hub output select without word_complete; ECO removes hold   -0.138    +0.024    17.45    0.328   0.517   continue
       cells whose slack exceeds their delay; ECO removes
       buffers without loads
g11    hub port gates moved up the tree towards the clock mean     -0.004    -0.014    17.50    0.341   0.596   measure
g12    every gate moved each pass: 604 moves, no convergence       --        --        --       --      --      stopped
g13    gates aligned once on a measure consistent with their       -0.008    -0.008    17.46    0.327   0.491   candidate
       registers' (no change needed at the tree); ECO hold
       margin 0.08 ns
g14    g13 and the alignment again on the ECO's extraction         -0.076    -0.138    --       --      --      reverted
g15    g13 with the ECO's leftover hold threshold at its margin    -0.019    >= 0.03   --       --      --      die shrank
       and load repaired with 30% in hand
g16    g15 with the frozen outline of release 1.0                  -0.078    +0.055    18.11    0.388   0.683   final
=====  ==========================================================  ========  ========  =======  ======  ======  ==========

2 Causes and fixes
==================

The first layout (g2) already reached 18.1 mW against the goal of 38.0 mW, but missed setup by 0.146 ns in ``solver_off``.
Every failing path ran from ``hub_in_valid`` to a hub input register, the tile's worst path in releases 1.0 and 1.1 too
(+0.136 ns in run fd1). One gate drove 126 registers spread over 1.1 mm, through twelve levels of small inverters whose
delay differed between the corners, so the registers were early at the slow corner and late at the fast one, and the
flow's hold repair put up to 1.16 ns of hold cells into the input paths. The four quarter gates (g4), the select on
``hub_in_valid`` alone (g7) and the removal of stale hold cells in the ECO (g10) each shortened that path. ::

    g2   fail setup/solver_off/slow_1p08V_125C -0.14631 ns, hub_in_valid to u_hub.entry_data[98]$_DFFE_PN0P_/D
    g13  fail setup/solver_off/slow_1p08V_125C -0.008218 ns, hub_in_valid to u_hub.entry_data[24]$_DFFE_PN0P_/D

Behind their gates, the trace read registers were clocked up to 0.15 ns before their macros' ``aclk`` read port (g4, -0.49
ns on the 6.6 ns read path). Buffers at each trace read gate's clock pin now hold them 0.12 ns behind the macro. At 0.2 ns
(g7) they were the latest registers of the tile and took the clock skew to 0.56 ns.

The port register skew grew from 0.186 ns to about 0.33 ns, always on the hub input or ring registers. The tree builder
balances the gated branches to within 0.06 ns of the clock's mean at the tree stage (g13), and routing then moves the hub
input registers about 0.3 ns later at the slow corner and under 0.1 ns at the fast one. Moving gates up the tree after
routing (g14) disturbed the SRAM input holds and was reverted. Moving them in every pass (g12) overloaded the upper nets.

The solver-off power record of g13 read 3.20 mW for the always-on domain (goal 4.0 mW) and 3.23 mW with the ring forwarding
three words a step.

Layout g15 passed every hold and electrical check and missed setup by 0.019 ns, but its die had shrunk to 2226.24 x
1496.88 um, because the outline was still derived from the netlist's area and the gated netlist is smaller. The pins record
caught it against release 1.1's abstract. Layout g16 takes the frozen outline of release 1.0 (core 2235.84 x 1493.10 um,
utilization 55.4% after the ECO), and on it the same flow gave hold +0.055 ns and 18.11 mW, but setup -0.078 ns in
``solver_off`` (18 hub input endpoints), port register skew 0.388 ns and clock skew 0.683 ns: the larger core spreads the
hub input registers and their gated trees further. ::

    FAIL  slack        59 of 60 items passed, 65 s
            fail setup/solver_off/slow_1p08V_125C: -0.078184 ns (at least 0), hub_in_data[65] to u_hub.entry_data[65]$_DFFE_PN0P_/D
    FAIL  goals        4 of 7 items passed, 0 s
            fail setup_slack_ns: -0.078184 (at least 0.15)
            fail port_skew_ns: 0.38777 (at most 0.25)
            fail clock_skew_ns: 0.68309 (at most 0.5)

The solver-off power record of g16 reads 3.52 mW (3.54 mW with the ring forwarding), and its timing record gives every gate
enable at least 3.16 ns of setup slack at the slow corner, the enables that cross the solver boundary at least 4.34 ns.
Layout g16 is the one signed off in run so9. The setup, port skew and clock skew goals stay open after these attempts,
with their figures and causes in the pending list.

3 Not done
==========

No run tried a placement of the hub input registers held under their pins, or a tree builder setting that balances each
gated branch after routing. Both would attack the remaining setup and skew misses at their cause. The timing record's
split of insertion by branch counts the gated solver registers as always-on, because its walk stops at the register gates.
