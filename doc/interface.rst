==========================================
mullein-hil interface
==========================================

1 Ports
=======

The tile has one clock and reset pair per domain, two hub interfaces, one AXI4-Lite register port, the coupling ring and the
test pins. All ports are on the north edge except the ring, whose input is on the west edge and output on the east edge,
both within the always-on strip. The ports of ``mullein_hil`` are given in the following table.

==================  =====  =====  =========  ===================================================================
Port                Dir    Width  Clock      Function
==================  =====  =====  =========  ===================================================================
``clk``             in     1                 core clock, 8.695 ns, or 7.692 ns at the 130 MHz grade
``aclk``            in     1                 register port clock, ``clk`` divided by 2, 17.39 ns or 15.384 ns
``rst_n``           in     1      clk        core reset, active low
``aresetn``         in     1      aclk       register port reset, active low
``hub_in_valid``    in     1      clk        step input valid
``hub_in_ready``    out    1      clk        step input ready, from a register
``hub_in_data``     in     128    clk        step input word (section 4)
``hub_out_valid``   out    1      clk        probe word valid
``hub_out_ready``   in     1      clk        probe word ready
``hub_out_data``    out    144    clk        probe word (section 4)
``s_axi_awaddr``    in     16     aclk       write address
``s_axi_awvalid``   in     1      aclk
``s_axi_awready``   out    1      aclk       equal to ``s_axi_wready``
``s_axi_wdata``     in     32     aclk
``s_axi_wstrb``     in     4      aclk       any bit clear: not performed, SLVERR
``s_axi_wvalid``    in     1      aclk
``s_axi_wready``    out    1      aclk
``s_axi_bresp``     out    2      aclk       OKAY (00) or SLVERR (10)
``s_axi_bvalid``    out    1      aclk
``s_axi_bready``    in     1      aclk
``s_axi_araddr``    in     16     aclk       read address
``s_axi_arvalid``   in     1      aclk
``s_axi_arready``   out    1      aclk
``s_axi_rdata``     out    32     aclk
``s_axi_rresp``     out    2      aclk       OKAY (00) or SLVERR (10)
``s_axi_rvalid``    out    1      aclk
``s_axi_rready``    in     1      aclk
``ring_in_valid``   in     1      clk        west
``ring_in_data``    in     64     clk        west, ring word (section 5)
``ring_out_valid``  out    1      clk        east
``ring_out_data``   out    64     clk        east
``test_mode``       in     1                 0 in functional use
``scan_en``         in     1                 0 in functional use; release 1.4.1: register gates' test enable
``scan_in``         in     12                unread in the RTL
``scan_out``        out    12                tied low in the RTL, bits 0 to 8 pass the clamps
==================  =====  =====  =========  ===================================================================

The scan ports are stitched after the floorplan. In the netlist each ``scan_out`` bit is the last flop of its chain, so
outside test mode it follows that flop and may be unknown until the flop is loaded. Only with ``test_mode`` = 1 does it
carry a defined value, and the chip must ignore it otherwise.

The register port has no protection signals. AW and W are accepted together. ``s_axi_awready`` and ``s_axi_wready`` are
one register, high for exactly one cycle, in the cycle after both valids are seen while no write response and no indirect
write is pending, so a master holds both valids until then. A write to CONTROL, POWER, RING or CFG_ADDR takes effect at the
``aclk`` edge of its AW and W handshake. ``s_axi_arready`` is high while no read is outstanding. It falls after the AR
handshake and rises again in the cycle after the R handshake. At most one write and one read are outstanding.
While the ``aclk`` domain is in reset every ready and valid output of the register port is 0. ``hub_in_ready`` is 0 unless
``solver_run`` = 1, ``iso_en`` = 0, ``solver_clk_en`` = 1, ``solver_rst`` = 0 and both the core and solver domains are out of
reset. ``hub_out_valid`` and ``ring_out_valid`` are 0 while the core domain is in reset.

The hub holds at most two step words. ``hub_in_valid`` may fall without a handshake, and a word transfers only in a cycle
with valid and ready both high. Every hub input is registered at its pin, and ``hub_in_ready`` is formed without
``hub_in_valid``, as if every cycle with ready high ended in a handshake. Ready is high in every cycle while the hub holds
no word and low while it holds two. While it holds one word and no handshake happens, ready alternates between high and low
from cycle to cycle. With two words held, ready is high again in the cycle after ``step_take`` frees a place.
``hub_out_valid`` falls at the edge that ends an output handshake, and a next word is offered one cycle later at the
earliest, so ``hub_out_valid`` is low for at least one cycle between two words. These rules hold from release 1.3 at both
clock grades.

The latencies at the ports are given in the following table, in cycles of the port's clock. They count from the
handshake cycle, in which valid and ready are both high, to the first cycle of the result.

=========================================  ==============================================  ============================
From                                       To                                              Cycles
=========================================  ==============================================  ============================
word at ``ring_in_*``                      the same word at ``ring_out_*``                 3 ``clk``
``hub_in`` handshake                       step offered to the solver                      2 ``clk``, head entry free
``hub_in`` handshake                       ``hub_out_valid`` of its probe word             6 K + 15 ``clk`` (51 at four
                                                                                           lanes), every start
                                                                                           condition met
last probe row at the clamps               ``hub_out_valid``                               2 ``clk``, output register
                                                                                           free
``hub_out`` handshake                      ``hub_out_valid`` of the next word              2 ``clk``, next word complete
both ``s_axi_awvalid``, ``s_axi_wvalid``   ``s_axi_awready`` = ``s_axi_wready``            1 ``aclk``
AW and W handshake, register               ``s_axi_bvalid``                                1 ``aclk``
AW and W handshake, CFG_DATA               ``s_axi_bvalid``                                6 ``aclk``, solver idle
AW and W handshake, CFG_DATA refused       ``s_axi_bvalid``                                1 ``aclk``
AR handshake, register                     ``s_axi_rvalid``                                1 ``aclk``
AR handshake, trace window                 ``s_axi_rvalid``                                4 ``aclk``
AR handshake, CFG_DATA                     ``s_axi_rvalid``                                6 ``aclk``, solver idle
AR handshake, CFG_DATA refused             ``s_axi_rvalid``                                1 ``aclk``
=========================================  ==============================================  ============================

A step input waits in the hub while a start condition of the specification, section 3.1, is missing, and an indirect access
waits while the solver serves an earlier indirect access, so these two latencies are least values.

Release 1.3 keeps the hub input latencies of release 1.2 and made the output handshake to the next word one ``clk`` cycle
longer (1 before) and the trace window read one ``aclk`` cycle longer (3 before), at both clock grades.
The buffer still reads at the first ``aclk`` edge after the AR handshake, which is the edge that decides between the old
and the new word of an entry being written (section 7). Its output gets a whole ``aclk`` period and is captured at the next
``aclk`` edge, so the response comes one ``aclk`` cycle later than before (specification, section 19.5).

2 Registers
===========

Registers are 32-bit words at aligned byte addresses. Writes to read-only, unmapped or unaligned addresses and writes with a
strobe bit clear answer SLVERR and change nothing. Reads of unmapped or unaligned addresses answer SLVERR with data 0.
Unlisted bits read 0 and ignore writes. After a register port reset POWER reads 0x0000_0005, RING reads 0x0010_0000 and
CONTROL and CFG_ADDR read 0. The registers are given in the following table.

================  ==============  ======  ========================================================================
Offset            Name            Access  Fields (reset value)
================  ==============  ======  ========================================================================
0x0000            ID              RO      32'h4D48_4C01
0x0004            CONTROL         RW      [0] ``solver_run`` (0), [1] ``trace_enable`` (0)
0x0008            POWER           RW      [0] ``iso_en`` (1), [1] ``solver_clk_en`` (0), [2] ``solver_rst`` (1)
0x000C            STATUS          RO      [0] ``solver_idle``, [1] ``core_reset``, [2] ``solver_reset``,
                                          [3] ``mbist_busy``, [4] ``config_ready``
0x0010            EVENTS          RW1C    [0] ``ring_overflow`` (0), [1] ``ring_late`` (0)
0x0014            RING            RW      [1:0] ``tile_id`` (0), [4] ``ring_enable`` (0), [11:8] ``couple_mask`` (0),
                                          [13:12] ``u4_source`` (0), [15:14] ``u5_source`` (0),
                                          [18:16] ``ring_probe0`` (0), [22:20] ``ring_probe1`` (1)
0x0018            TRACE_POINTER   RO      [8:0] next trace entry to be written (0)
0x0020            MBIST_CONTROL   WO      [0] test the banks, [1] test the trace buffers (both: banks first),
                                          reads 0 with OKAY
0x0024            MBIST_STATUS    RO      [0] busy, [1] done, [2] refused, [LANES + 7:8] ``bank_pass`` (one bit a
                                          lane, [11:8] at four lanes), [21:16] ``trace_pass``
0x0040            CFG_ADDR        RW      [15:0] configuration address (0)
0x0044            CFG_DATA        RW      [15:0] indirect access at CFG_ADDR, [31:16] read 0
0x4000 - 0x6FFC   TRACE           RO      probe k, entry i at 0x4000 + 0x800 k + 4 i (section 6)
================  ==============  ======  ========================================================================

The status fields are defined in the following table.

====================  ========================================================================================
Field                 Meaning
====================  ========================================================================================
``solver_idle``       falls in the cycle after a step starts and rises 24 K + 16 cycles after the start of the last step
                      (160 at four lanes), 1 in solver reset, 0 while clamped
``core_reset``        the core (``clk``) domain is in reset
``solver_reset``      the solver domain is in reset
``mbist_busy``        a memory test runs
``config_ready``      an indirect access would be accepted now (conditions of section 3)
``bank_pass``         one bit a lane from bit 8, bits above read 0. 1 from the end of the bank test (before
                      ``done`` in a test of both) when the bank made at least one compare and no failed compare,
                      0 while clamped or unpowered
``trace_pass``        one bit a trace buffer from bit 16. 1 when the trace buffer test is done and the buffer
                      made at least one compare and no failed compare
``ring_overflow``     an own ring word was dropped (sticky)
``ring_late``         a step waited only for its coupling words (sticky)
====================  ========================================================================================

A memory test takes 2,570 ``clk`` cycles for the banks and 5,130 for each port of the trace buffers, 12,830 for both
tests, counted from the first ``clk`` edge after the ``aclk`` edge that takes the MBIST_CONTROL write to the edge that
sets ``done``. Release 1.3 made each of the three phases one cycle longer. While the trace buffers are tested, the last
March element of each phase reads odd entries through the other port, so both ports are read in each phase. A read of a
status register returns the fields as they stand just before the ``aclk`` edge of its AR handshake, so ``done`` reads 1
from the first such edge after the edge that sets it.

EVENTS bits are set in the ``clk`` domain and cleared by ``rst_n`` or by a write of 1 to the bit. The write clears it at the
``clk`` edge one cycle after the ``aclk`` edge of its handshake, and a bit set in that cycle stays set.

The pass bits above are those of release 1.1. In release 1.0 a pass bit is 1 when its test is done and no compare failed,
so a macro that the test commands never reached reads 1, like a tested good macro. Both releases clear every pass bit when a
test starts, and a bank reads 0 in both while clamped or unpowered. A refused request clears them as a start does, with
``done``, and sets ``refused``, so every pass bit reads 0 after it, ``trace_pass`` included, until the next test is done.

A solver reset through ``solver_rst`` clears the bank wrappers' sticky bits but not the memory test controller's done flags,
which are on the core reset. In release 1.1 ``bank_pass`` therefore reads 0 after such a reset that follows a bank test,
until the next bank test. In release 1.0 it reads 1 in that case while the solver is unclamped, whatever the test found. No
testbench run reads ``bank_pass`` after such a reset. A core reset clears ``done`` and every pass bit in both releases, and
``trace_pass`` otherwise keeps its value until the next test.

3 Configuration address space
=============================

CFG_DATA reaches the solver configuration through one indirect bus. An access is refused, never waiting on the solver,
unless all of these hold: ``iso_en`` = 0, ``solver_rst`` = 0, ``solver_clk_en`` = 1, core and solver domains out of
reset, ``solver_run`` = 0, ``solver_idle`` = 1 and no bank test running. A refused access answers SLVERR as a register does,
and a refused read returns data 0. Otherwise the access performs one transfer and answers OKAY.
The address space, with K = ceil(24 / LANES), is given in the following table.

==================================  ===========================================================================
Address                             Contents
==================================  ===========================================================================
0x0000 + 0x100 lane + K row + slot  coefficient A[row][slot LANES + lane], 16 bits, row 0 to 23, slot 0 to K - 1
0x0800 + row                        row scale of row 0 to 23, [4:0]
0x0C00 + 8 e + 0                    element e (0 to 17) alpha, switch off
0x0C00 + 8 e + 1                    beta, switch off
0x0C00 + 8 e + 2                    shift, switch off, [4:0]
0x0C00 + 8 e + 4                    alpha, switch on
0x0C00 + 8 e + 5                    beta, switch on
0x0C00 + 8 e + 6                    shift, switch on, [4:0]
any other                           writes ignored, reads 0, OKAY
==================================  ===========================================================================

Lanes of LANES or more and bank words of K x 24 or more are "any other". A bank word whose column slot LANES + lane is 24 or
more (LANES = 5 or 7) is stored and read back, and its source is 0. Row scales and shifts read back zero-extended. Switch
state bit 1 selects the "on" set. The solver reset clears row scales and element tables, and the banks keep their words.

At LANES = 4, K is 6, so lanes 4 to 7 and bank words 0x90 and above are "any other", and every bank word holds a column.
For example, the coefficient of row 5 for u4 (column 22, lane 2, slot 5) is at 0x0200 + 6 x 5 + 5 = 0x0223, and element 17
keeps its table in lane 1, entry 4.

4 Hub words
===========

The step input word and the probe word are given in the following table.

=================  ==========  ============================================================
Word               Bits        Contents
=================  ==========  ============================================================
``hub_in_data``    [23:0]      u0
                   [47:24]     u1
                   [71:48]     u2
                   [95:72]     u3
                   [113:96]    switch state of element 0 (bit 96) to 17, 1 = on
                   [127:114]   step tag, of which the tile uses bits [125:114]
``hub_out_data``   [24k+23:    probe k, k = 0 to 5
                   24k]
=================  ==========  ============================================================

Samples and probes are 24-bit two's complement. One probe word leaves per accepted step input, in order. ``hub_out_data``
is stable while ``hub_out_valid`` is high and ``hub_out_ready`` low. At a core reset it keeps its word for one ``clk`` cycle
after ``hub_out_valid`` falls and then reads 0 (specification, section 7.2).

5 Ring word
===========

The ring word is given in the following table.

=========  ===========  ===============================================================
Bits       Field        Contents
=========  ===========  ===============================================================
[63:62]    type         01 coupling word, other types are forwarded and never captured
[61:60]    source       tile number of the producer
[59:48]    stamp        tag[11:0] of the step that produced the word
[47:24]    value1       probe selected by ``ring_probe1``
[23:0]     value0       probe selected by ``ring_probe0``
=========  ===========  ===============================================================

A forwarded word leaves on ``ring_out_data`` unchanged, two cycles after its input register took it and three cycles after
it was at ``ring_in_data``. Removal, injection and capture follow the specification, section 6. ``ring_out_data`` has a
meaning only while ``ring_out_valid`` = 1. In the other cycles it holds the last word sent (0 after reset), where release
1.1 showed the word waiting for injection.

6 Trace entry
=============

Each probe has its own 512-entry buffer. Each probe row is written while ``trace_enable`` = 1 as it passes the clamps,
probe k into entry TRACE_POINTER of buffer k, and the pointer advances with the write of probe 5, wrapping at 512. Probe k
of a step is written at the ``clk`` edge (k + 1) K + 13 cycles after the step's start (specification, section 3.1), so
probe 5 at the edge at which ``hub_out_valid`` rises when the output register is free. The entry read at
0x4000 + 0x800 k + 4 i is given in the following table.

=========  ===============================
Bits       Contents
=========  ===============================
[31:24]    tag[7:0] of the step
[23:0]     probe k, two's complement
=========  ===============================

Trace reads work with the solver off. They answer SLVERR with data 0, one cycle after the AR handshake, while a trace
buffer test runs or the core domain is in reset, and a read during which the core domain enters reset also answers SLVERR.
While a trace buffer test runs, probe rows are not written and the pointer still advances. After the test every entry
reads 0.

7 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is given in the following table.

==========================================  =======================================================================
Case                                        Outcome
==========================================  =======================================================================
Trace read of the entry being written       the read returns the new value (address compare and bypass)
in the same edge
AXI write and read of one register          the read returns the state before the write
accepted in the same ``aclk`` cycle
Indirect configuration access during a      SLVERR at once, nothing performed, the step is not disturbed
step (``solver_idle`` = 0)
Indirect access or bank test start with     SLVERR or refused, nothing performed
``solver_run`` = 1
Functional access during a memory test      indirect access SLVERR during a bank test, trace window read SLVERR
                                            during a trace test, steps held until a bank test ends
Bank test start while a step runs           refused (MBIST_STATUS.refused = 1), probes unchanged
Bank test start while an indirect access    refused (MBIST_STATUS.refused = 1), the access completes
is in flight
MBIST_CONTROL written while a test runs     the write answers OKAY and is ignored, the test goes on
``iso_en``, ``solver_rst``,                 the access ends with SLVERR, whether or not the solver performed it
``solver_clk_en`` or a core reset
changed during an indirect access
CFG_DATA read and write accepted in the     the read is performed first and returns the word before the write
same ``aclk`` cycle
``u4_source`` or ``u5_source`` written      only words captured after the write carry values for the new tile, so
while coupled words arrive                  the next steps can take u4 or u5 from the tile selected before
Ring injection against forwarding           forwarding first and one own word waits. A second own word ready before the
                                            first left is dropped and sets ``ring_overflow``
Own word against removal                    a word from ``tile_id`` arriving while the tile injects is removed, and
                                            the injected word takes the freed cycle
Hub word held across a power cycle          untaken input entries are kept and run after ``solver_run`` is set again,
                                            a complete probe word in the output register is kept, a partial probe
                                            word is discarded when ``iso_en`` is set or the solver enters reset. A
                                            step cut within two ``clk`` cycles of its start may leave its input in
                                            the buffer or consume it without a word, and one cut within two cycles
                                            of its last probe row may keep or discard its word
EVENTS bit set and cleared in one cycle     the bit stays set
CFG_ADDR written while CFG_DATA is read     the access uses CFG_ADDR before the write (register rule above)
==========================================  =======================================================================
