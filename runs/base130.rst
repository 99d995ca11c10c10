=====================================================
Runs base130 and place130: release 1.2 at 130 MHz
=====================================================

Before any change of release 1.3, the release 1.2 design was timed at the 130 MHz grade (``clk`` 7.692 ns, ``aclk``
15.384 ns, hub 5.65 ns, ring 3.9 ns and register port 8.7 ns outside). These figures are the baseline that the changes
of the grade are measured against.

- **Run base130.** Sign-off's slack and clocks checks of configuration ``mullein_hil_130`` on the routed layout g19 of
  release 1.2 (final DEF sha256 15ca68b8..., signed off at 115 MHz in run so10), at commit db25c04. The path classes come
  from ``scripts/path_classes.tcl`` on sign-off's layout and its slow-corner SPEF, with propagated clocks.
- **Run place130.** The release 1.2 RTL synthesized and placed for 130 MHz (``make place``, 4 threads, commit db25c04),
  timed by the same script with ideal clocks and the placement estimate.

1 Figures
=========

Sign-off's setup summary of run base130 at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.74962 ns (at least 0), hub_in_valid to u_hub.entry_data[72]$_DFFE_PN0P_/D;
        472 of 14601 endpoints miss, by 147.1 ns in all
   fail setup/solver_off/slow_1p08V_125C: -0.75588 ns (at least 0), hub_in_valid to u_hub.entry_data[72]$_DFFE_PN0P_/D;
        456 of 3940 endpoints miss, by 146.1 ns in all

The failing endpoints fall into four classes. The following table gives each class in mode ``func`` at the slow corner.

=============================================  =========  ==========  ==========  ======================
Class                                          Endpoints  Worst (ns)  Total (ns)  Trial placement
=============================================  =========  ==========  ==========  ======================
Trace read (port B data to its clk register)   192        -0.696      -68.40      187 at -0.484
Hub input (``hub_in_valid`` to the entry)      245        -0.688      -61.20      met (ideal clocks)
Bank read data to the multiplier products      18         -0.366      -2.60       met
Hub outputs (``hub_out_data``)                 8          -0.120      -0.38       met
=============================================  =========  ==========  ==========  ======================

In ``solver_off`` the hub input class grows to 250 endpoints (-0.701 ns) and ``hub_in_ready`` misses by 0.021 ns. The
trial placement of run place130 misses only the trace read class (187 endpoints, worst -0.484 ns) in both functional
modes, because ideal clocks hide the hub's clock insertion against its 0 ns minimum input delay and the hold cells.

2 What the classes need
=======================

- The trace read data (6.56 ns clock-to-output on ``aclk``) cannot fit one ``clk`` period with its read multiplexer in
  front of the register, at any placement.
- The hub input register loads 128 entry flops selected by ``hub_in_valid`` over about 1.1 mm of pins, inside 2.04 ns.
- The bank read class is a register-to-register path inside a lane whose launching register sits on a gated branch.
- The hub outputs miss by clock insertion at the pins.

The specification's section on the 130 MHz grade gives the change for each class.
