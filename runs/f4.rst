=======================================================
Runs f1 to f4: layout of the frozen RTL and the last ECO
=======================================================

Layouts f1 to f4 were made from a clean flow with ``make layout eco views``
(about 3 minutes 40 seconds at 8 threads) after the two renames of run so2.
Each was judged with sign-off's ``--only rtl,equiv,slack,electrical,clocks``
(about 3 minutes) before the whole run.

=====  ======  ==================================================================
Run    Commit  Change and result
=====  ======  ==================================================================
f1     304d9d4 ``shift_3`` apart from the scale table: rtl still failed on the row-tag chain
f2     3c7b299 packed row-tag chain: rtl PASS, electrical FAIL on one pin
f3     3c7b299 ECO extraction with the LEF's via resistance and slew at half the limit:
               the flow now saw the pin too (0.45 against 0.38 ns at fast) but did not mend it
f4     2e2c100 a buffer for each trace row's macro pins (78) and a second ECO round:
               rtl, equiv, slack, electrical, clocks, routing and antenna PASS
=====  ======  ==================================================================

Cause
=====

Run f2 failed electrical on one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_trace.g_buffer[4].u_buffer.u_mem/A_BIST_WEN 1.066 ns (at most 0.5952)

One buffer in the north band drove ``A_BIST_WEN`` of trace buffers 1 and 4.
Row 1's pins face north and row 2's face south, so the net crossed both rows,
about 0.32 pF. The layout's extraction read 803 ohm on it and sign-off's
2,038 ohm, mostly in vias, so repair saw no violation. With the LEF's via
values the layout read 1,340 ohm and showed the pin, but repair after the
hold fix still left it at 0.45 ns against 0.38.

Fix
===

The ECO now gives every net into trace buffers of both rows one buffer for
each row, placed 4 um outside the edge that the row's pins face. That split
39 nets (command, address and write data of the memory test and the trace
write path), and removes those crossings of the trace rows for good.

=========================  ==========  ==========
Figure                     f2          f4
=========================  ==========  ==========
Flow setup WNS (ns)        +0.235      +0.227
Flow hold WNS (ns)         +0.067      +0.084
Router violations          0           0
Sign-off electrical        FAIL (1)    PASS
Sign-off rtl               PASS        PASS
=========================  ==========  ==========

Not judged in these runs: DRC, LVS, IR drop and power, which the whole run
so3 on f4 covers.
