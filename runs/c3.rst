==========================
Run c3: aclk against clk
==========================

The second clock tree (c2, the same settings as c1 on a new placement) left
the aclk tree 1.3 ns earlier than the clk tree: clk latency 2.72 to 2.82 ns
with 33 levels, aclk 1.48 to 1.50 ns with 16. Paths from clk registers into
the register port's aclk registers then missed by up to 1.0 ns after repair,
and TNS was -101 ns::

    u_regs.s_axi_rdata[21]$_DFFE_PN0P_/D   required 18.192   arrival 19.190   -0.998
    u_regs.s_axi_bresp[1]$_DFFE_PN0P_/D    required 18.214   arrival 19.172   -0.958

Cause
=====

The tree builder balances each clock alone. The clk tree is deep because
the gated solver branch (5,040 sinks behind ``u_clk_sw.u_icg``) sets its
latency, and the always-on part is padded to match it. Nothing ties the
aclk tree to it, although the two clocks are timed together. In c1 the aclk
tree happened to come out at 2.4 ns. The option ``-latency_for_inputs``
(``trees``, ``auto`` and 1.5 ns were tried) changed nothing.

Fix
===

After the tree, buffers are inserted at the aclk root, one at a time, until
the mean arrival at the aclk registers reaches that of the clk registers.
Eleven ``sg13g2_buf_4`` cells brought the gap from 1.3 ns to -0.06 ns.

Results
=======

The figures are given in the following table (placement parasitics).

===================================  ===========  ===========
Figure                               c2           c3
===================================  ===========  ===========
WNS (ns)                             -2.108       -2.118
WNS of register paths (ns)           -0.998       above 0
TNS (ns)                             -101.0       -19.0
Hold WNS (ns)                        +0.100       +0.100
===================================  ===========  ===========

The remaining TNS is the nine ``scan_out`` feed-through paths from
``test_mode`` described in run c1.
