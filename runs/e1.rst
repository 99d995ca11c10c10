====================================
Run e1: hold and load ECO after r5
====================================

Run e1 is the first ECO on a routed tile. It reads the final database of
r5, extracts it with the platform's rules, repairs hold with a margin of
0.05 ns and then slew, load and fanout with margins of 20%, and places
only the new and resized cells. Each net on a changed cell loses its wires
and is routed again by incremental global routing and the detailed
router, which then also repairs antennas. Fill and the supply pins of the
two domains follow, and the final report and the GDS merge finish the
variant as they do the base run.

Repair
======

The flow's timing on its own extraction before and after the ECO is
given in the following table, with the size of the change.

===================================  ============  ============
Figure                               before        after
===================================  ============  ============
Setup WNS (ns)                       +0.279        +0.272
Hold WNS (ns)                        -0.024        +0.090
Hold TNS (ns)                        -0.047        0.000
Hold endpoints repaired              87
Hold buffers inserted                443
Cells resized                        263
Buffers for slew and load            9
Nets routed again                    1,041
Detailed-route violations            1             0
Antenna violations                   1             0
Wall time (ECO, report and GDS)      about 26 s
===================================  ============  ============

Sign-off
========

Sign-off ran on the ECO's DEF and GDS with ``--only
slack,electrical,clocks``::

    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       24 of 24 items passed
    figures: period_ns=8.695 setup_slack_ns=0.012728 hold_slack_ns=0.071293

The worst setup path is the hub input ``hub_in_valid`` into the load
enable of ``u_hub.entry_data[50]``, at +0.013 ns in mode solver_off and
+0.100 ns in func (slow corner). On r5 the worst setup path was a trace
buffer read at +0.209 ns, and the hub paths stood above it. The flow's own
setup figure moved by 7 ps only, so the loss is not explained yet. The
project's floorplan and isolation checks pass on the final DEF (38 and 17
targets, utilization 55.83%).

Not run
=======

Routing, antenna, grid, IR drop, DRC, LVS and the other sign-off groups
were not run on e1. The three corner SPEF files of the hand-off views
carry the same nominal extraction, because the platform's rules hold a
single model.
