=====================================================================
Runs p15a and p15b: always-on clock power of release 1.4
=====================================================================

Layout p14l met every goal of release 1.4 but one. With the solver off, the always-on power record read 4.544 mW at
130 MHz against 4.5 mW and 4.020 mW at 115 MHz against 4.0 mW, where release 1.3 (run so12) read 4.300 and 3.80 mW.
The registers on ``VDD_AON`` drew the same power as in release 1.3, and the whole increase lay in the clock network.
Runs p15a and p15b are ``make eco`` at 8 threads from the floorplan, each about 7 minutes. Each was judged by
sign-off's slack, clocks, electrical, power and goals checks at both grades (``--only``), then by the power and timing
records on sign-off's parasitics.

1 Cause
=======

The power of every clock cell on ``VDD_AON`` with the solver off was listed per instance for release 1.3's layout and
for p14l, with the power record's activities, and summed per branch of the clock trunk. The sums are given in the
following table, in mW at the typical corner and 130 MHz, with the cell count of each branch.

=====================================  ==============  ==============  ==============
Branch                                 so12 (1.3)      p14l            p15b
=====================================  ==============  ==============  ==============
north band taps (``clk_tap_*`` trees)  75, 0.728       86, 0.859       69, 0.707
west foot                              47, 0.532       54, 0.575       29, 0.401
east foot                              28, 0.440       48, 0.465       28, 0.393
north root                             19, 0.323       16, 0.336       15, 0.301
``aclk`` trunk and tree                38, 0.386       39, 0.417       38, 0.429
gated trees behind always-on gates     345, 0.230      359, 0.227      337, 0.223
other clock cells                      56, 0.316       57, 0.323       90, 0.427
total                                  608, 2.956      659, 3.202      606, 2.881
=====================================  ==============  ==============  ==============

The loads of every tap were the same in both layouts (tap 3: 45 sinks), yet the tap trees of p14l were deeper (tap 3:
five levels and 23 buffers against three levels and 15). The tree builder had padded the short always-on branches
against the solver's deeper ones. The tree stage's log gives the figures in the following table (log excerpts in
tools/README.rst, section 4).

=======  ==============  ===================  =========
Layout   clock buffers   clk latency (ps)     skew (ps)
=======  ==============  ===================  =========
so12     1,627           2,089.7 to 2,292.5   202.8
p14l     1,672           2,129.6 to 2,296.4   166.8
p15b     1,481           2,086.9 to 2,361.8   274.9
=======  ==============  ===================  =========

The skew bound given to the builder was 0.15 ns. Release 1.3's tree stopped short of it at 0.203 ns, and p14l's came
closer by 40 ps of extra delay on the shortest branches, most of them always-on. That delay is the 0.25 mW.

2 Fix
=====

The skew bound is 0.2 ns (flow/config.mk). Sign-off's skew goal is 0.45 ns, and the port register skew and the hub rule
are checked after the tree on their own. In p15a the builder placed 1,481 clock buffers (skew 274.9 ps at the tree
stage), and the always-on power fell to 4.235 mW at 130 MHz and 3.747 mW at 115 MHz. The timing record then failed on
the hub rule::

    TIMING RECORD FAIL: hub port register u_hub.hub_out_valid$_DFF_PN0_ is 0.121 ns from the clk mean at the slow corner, beyond 0.100 ns

flow/hub_clock.tcl gave each early hub port register one buffer of about 0.1 ns, and ``hub_out_valid`` stood 0.220 ns
early on the global route. It now gives as many buffers as bring the register nearest the mean, two in p15b::

    hub port registers more than 0.06 ns before the clk mean of 2.488 ns:  3 got clock buffers
    (u_hub.capture_valid -0.122 (1), u_hub.hub_in_ready -0.120 (1), u_hub.hub_out_valid -0.220 (2))

3 Results
=========

The figures before and after are given in the following table. Sign-off's figures come from its subset runs
(sub_p15a, sub_p15b), the always-on power and hub figures from the records on their parasitics.

=============================================  ===========  ===========  ===========  =========================
Figure                                         p14l         p15a         p15b         goal
=============================================  ===========  ===========  ===========  =========================
always-on power, solver off, 130 MHz           4.544 mW     4.235 mW     4.224 mW     at most 4.5 mW
always-on power, solver off, 115 MHz           4.020 mW     3.747 mW     3.737 mW     at most 4.0 mW
always-on clock network, 130 MHz               3.168 mW     2.861 mW     2.850 mW
worst setup, 130 MHz                           +0.325 ns    +0.437 ns    +0.101 ns    at least +0.10 ns
worst setup, 115 MHz                           +1.328 ns    +1.438 ns    +1.104 ns    at least +0.15 ns
worst hold                                     +0.064 ns    +0.048 ns    +0.055 ns    at least +0.03 ns
largest mean clock arrival, slow               2.548 ns     2.607 ns     2.603 ns     at most 3.0 ns
clock skew                                     0.262 ns     0.375 ns     0.348 ns     at most 0.45 (0.5) ns
port register skew                             0.125 ns     0.230 ns     0.238 ns     at most 0.25 ns
workload power, 130 MHz                        19.81 mW     19.71 mW     19.73 mW     at most 22.0 mW
workload power, 115 MHz                        17.52 mW     17.44 mW     17.45 mW     at most 38.0 mW
hub port registers from the clk mean, slow     0.048 ns     0.121 ns     0.066 ns     at most 0.1 ns
core reset path slew, slow                     0.393 ns     0.393 ns     0.393 ns     at most 0.6 ns
=============================================  ===========  ===========  ===========  =========================

Layout p15b is release 1.4's layout: 48,864 cells without fill, 847,245 um2, 166,462 instances in the base record.

4 What is weaker
================

- The worst setup path at 130 MHz in p15b meets its goal by 1 ps. It runs from ``u_regs.iso_en`` on ``aclk`` through
  the isolation clamp of bit 0 (255 fF at 0.81 ns of slew) and a chain of repair buffers to ``u_hub.head_data[45]``. The
  flow's final report read the worst setup of the same layout at +0.343 ns, so sign-off's extraction is about 0.24 ns
  less kind to it. In p15a, which differs only by the hub buffers, the same check read +0.437 ns.
- Port register skew rose from 0.125 to 0.238 ns against a goal of 0.25 ns, and clock skew from 0.262 to 0.348 ns.
- The clock latency of release 1.4 is 2.603 ns, above p14l's 2.548 ns, so release 1.4.1's goals, which are release 1.4's
  own figures, were taken again from p15b.
