=================================================================
Runs p14a to p14k: release 1.4 layout with spares and held trees
=================================================================

Release 1.4 is release 1.3 with spare cells, designed trees for ``scan_en``, ``test_mode`` and the core reset, and the
core reset's data pins on a driver of their own (specification section 20.1). Each run below is ``make eco`` at 8
threads from the placement stage or later, about 8 minutes from placement to the ECO'd GDS. Each layout was judged by
sign-off's slack, clocks, electrical, power and goals checks at both grades (``--only``, about 5 minutes), the spares
record and, from p14g on, the timing record at 130 MHz on sign-off's parasitics.

1 Runs and fixes
================

The faults that each run showed and the fix that went into the next are given in the following table.

=====  ===============================================================  ===============================================
Run    Seen                                                             Fix in the next run
=====  ===============================================================  ===============================================
p14a   the hook stopped on the port nets: timing-driven placement had   the trees first remove every buffer and
       already buffered ``scan_en``, ``test_mode`` and the reset, with  inverter pair below the net; loads of the other
       buffers and inverter pairs; dont_touch spares refused their      polarity go behind one new inverter; the hold
       supply pins (ODB-0369); the ECO removed the spares' buffers as   on spares is lifted while supplies are joined;
       buffers without loads (ODB-0362)                                 the ECO leaves dont_touch cells
p14b   the spares record failed on 180 tie nets named like their tie    tie nets named ``..._tie_a_low``
       cells, whose nodes a parasitics file reads as the cells' pins
p14c   a gate test-enable leaf left placement with 8 loads: repair had  the ``scan_en`` and ``test_mode`` trees are
       rebuilt it                                                       dont_touch
p14d   all goals met at both grades (130 MHz: setup +0.265 ns); the     each gate-enable root takes ``test_mode`` from
       first metal-only change on it hung both roots on one always-on   a tap buffer of its own beside it
       ``test_mode`` net with wires up to TopMetal1 and routed two
       neighbours again
p14e   the change now touched two ``scan_en`` nets on Metal1 to         tree buffers sized by the span of their loads;
       Metal3 only; but setup -0.002 ns at 130 MHz from                 both reset trees dont_touch; flow/reset_path.tcl
       ``u_rst_core.stage_second`` to ``u_regs.s_axi_rdata[26]``:       repairs the nets of the reset's read data paths
       repair had moved the data pins back onto the reset tree, and     at 0.45 ns after the tree and at global route
       the path carried 1.29 ns of slew; gate-enable leaves of
       ``sg13g2_buf_2`` read 1.45 ns
p14f   130 MHz setup +0.534 ns; two loads of 327 and 319 fF against     the ECO always runs a second round
       300 on nets that the ECO's first round buffered
p14g   electrical clean; the timing record: ``u_hub.hub_out_valid``     flow/hub_clock.tcl buffers hub port registers
       0.117 ns before the ``clk`` mean (rule 0.1 ns), 0.670 ns of      more than 0.06 ns early at the tree stage; the
       slew on the reset's read data path                               reset paths repaired at 0.45 ns in the ECO too
p14h   the hub register fixed; the ECO ended its third and last round   up to five ECO rounds
       with a load of 310 fF and hold at 0.043 ns, which sign-off read
       as 332 fF and 0.016 ns
p14i   slack and electrical clean at both grades; the reset path still  a wire-bound net gets a buffer halfway between
       read 1.087 ns at a south band inverter driven by a buffer in     its driver and its slow loads
       the north band, 1.5 mm of wire away
p14j   0.610 ns at one pin of the reset path, which the ECO's own       the ECO repairs the reset paths at 0.35 ns
       extraction held under 0.45 ns
p14k   every goal met on the subsets and the timing record, but the     the ECO routes again while its report holds a
       ECO ended with one routing violation, and the metal-only change  violation; the change stops on any it leaves
       on it routed 22 neighbouring nets again
p14l   see section 2
=====  ===============================================================  ===============================================

2 Result
========

Layout p14l is release 1.4 (final DEF sha256 4adef42e...). Its figures, from sign-off's subsets at both grades, the
spares record and the timing record at 130 MHz, are given in the following table beside release 1.3's layout tp1.

====================================  =================  ==================  =================
Figure                                tp1 (release 1.3)  p14l (release 1.4)  goal
====================================  =================  ==================  =================
worst setup at 130 MHz, every mode    +0.428 ns          +0.325 ns           at least +0.10 ns
worst setup at 115 MHz, every mode    +1.431 ns          +1.328 ns           at least +0.15 ns
worst hold, every mode                +0.039 ns          +0.064 ns           at least +0.03 ns
largest mean clock arrival, slow      2.447 ns           2.548 ns            at most 3.0 ns
clock skew                            0.308 ns           0.262 ns            at most 0.45 ns
port register skew                    0.170 ns           0.125 ns            at most 0.25 ns
workload power at 130 MHz, 115 MHz    19.59, 17.33 mW    19.81, 17.52 mW     22.0, 38.0 mW
slowest pin, u_rst_core to read data  1.370 ns           0.393 ns            under 0.6 ns
hub port registers from the clk mean  0.071 ns           0.048 ns            within 0.1 ns
cells without fill                    47,734             48,751              at most 62,000
====================================  =================  ==================  =================

The 1,017 cells more are the 900 spares, the taps and tree buffers, and the reset path's repeaters (the designed
``scan_en`` tree has 1,363 buffers against about 1,480 of repair's tree). A picture of the spare groups is
so14_spares.png.

.. image:: so14_spares.png

3 Not checked
=============

The whole sign-off of layout p14l is run so14. The layouts before it were judged by the subsets above only, and
their own checks other than the spares record were not run.
