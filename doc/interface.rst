.. ============================================================================
.. interface.rst
.. Ports, registers and host-access rules of Mannar-DIF
.. ============================================================================

================================
Mannar-DIF interface description
================================

1. Ports
========

The block has 202 signal ports. Each port is listed with its edge and the clock it is timed against. All buses are
little-endian.

1.1 West
--------

The west ports carry the downconverter's stream, which is launched on the selected sample clock.

==================  ====  =====  ==========================================================================
Port                Dir   Bits   Description
==================  ====  =====  ==========================================================================
``clk_a``           in    1      sample clock A, 122.88 MHz
``clk_b``           in    1      sample clock B, 100 MHz
``rst_core_n``      in    1      core reset, active low, asynchronous
``if_tvalid``       in    1      sample valid (valid-only AXI4-Stream, no ready)
``if_tdata``        in    32     {Q, I}, 16-bit two's complement each
``if_tuser``        in    2      {sweep_last, bucket_last}
==================  ====  =====  ==========================================================================

1.2 East
--------

The east ports are launched on ``clk_fwd`` and captured by the neighbor with it. ``vid_data``, ``vid_rate`` and
``vid_user`` hold the values of the last beat while ``vid_valid`` is low, and are zero after a core reset.

==================  ====  =====  ==========================================================================
Port                Dir   Bits   Description
==================  ====  =====  ==========================================================================
``clk_fwd``         out   1      forwarded core clock
``vid_valid``       out   1      video beat valid, one cycle a beat
``vid_data``        out   16     log video V, unsigned Q8.8 dB
``vid_rate``        out   8      signed sweep-rate correction
``vid_user``        out   2      {sweep_last, bucket_last}
==================  ====  =====  ==========================================================================

1.3 North
---------

The north ports form an AXI4-Lite slave with a 16-bit byte address and 32-bit data, without PROT, on ``clk_ctrl``.

==================  ====  =====  ==========================================================================
Port                Dir   Bits   Description
==================  ====  =====  ==========================================================================
``clk_ctrl``        in    1      control clock, 61.44 MHz
``rst_ctrl_n``      in    1      control reset, active low, asynchronous
``s_axil_awaddr``   in    16     write address
``s_axil_awvalid``  in    1
``s_axil_awready``  out   1
``s_axil_wdata``    in    32
``s_axil_wstrb``    in    4      must be 4'b1111
``s_axil_wvalid``   in    1
``s_axil_wready``   out   1
``s_axil_bresp``    out   2      OKAY (0) or SLVERR (2)
``s_axil_bvalid``   out   1
``s_axil_bready``   in    1
``s_axil_araddr``   in    16     read address
``s_axil_arvalid``  in    1
``s_axil_arready``  out   1
``s_axil_rdata``    out   32
``s_axil_rresp``    out   2      OKAY (0) or SLVERR (2)
``s_axil_rvalid``   out   1
``s_axil_rready``   in    1
``irq``             out   1      interrupt, active high level
==================  ====  =====  ==========================================================================

1.4 South
---------

The south ports serve scan test. ``scan_out`` is driven by the chains that scan insertion adds, and is low in the RTL.

==================  ====  =====  ==========================================================================
Port                Dir   Bits   Description
==================  ====  =====  ==========================================================================
``scan_clk``        in    1      scan clock, 25 MHz, shift only
``scan_en``         in    1      scan shift enable, also the test enable of the clock gates
``test_mode``       in    1      selects ``scan_clk`` for both domains and bypasses the reset synchronizers
``scan_in``         in    8      chain inputs
``scan_out``        out   8      chain outputs
==================  ====  =====  ==========================================================================

2. Host transactions
====================

The slave handles one transaction at a time. A write needs both the address and the data phase, and both ready signals
rise together in the cycle the write is taken. When a write and a read are presented together, the write is served
first. A write whose ``s_axil_wstrb`` is not all ones is answered with SLVERR and changes nothing. An access to an
address that no register or window decodes, or to an unused offset of the control and status window, is answered with
SLVERR, and a read of it returns 0. A write to a read-only register is answered with OKAY and changes nothing. A write
to the trace window is answered with SLVERR and changes nothing. Every register is 32 bits wide at a word address, and
address bits [1:0] are ignored. From release 1.3 on, an access to a core register while a clock switch has not settled
is answered with SLVERR at once and has no effect (section 4.2).

3. Address map
==============

The map holds the control and status registers and three memory windows.

===================  =====================  ===========  ============================================
Window               Byte address           Host access  While a sweep is active
===================  =====================  ===========  ============================================
Control and status   0x0000 to 0x00FF       read, write  allowed; settings apply at the next sweep
Coefficients         0x1000 to 0x13FF       read, write  SLVERR, nothing changes
Segment table        0x2000 to 0x21FF       read, write  SLVERR, nothing changes
Trace                0x8000 to 0x9FFF       read only    served in a free cycle of the bank pair
===================  =====================  ===========  ============================================

4. Registers
============

The registers of the control and status window are listed here. The reset value applies after a core reset, except for
``CLK_SEL`` and ``CLK_STATUS`` bit 2, which reset only when both reset pins are low, and ``CLK_STATUS`` bits 1 and 0,
which are read in the control domain. The fields marked 1.2 exist from release 1.2 on, and the rules marked 1.3
apply from release 1.3 on.

==========  ====================  ======  ===========  ===================================================================================================
Offset      Name                  Access  Reset        Fields
==========  ====================  ======  ===========  ===================================================================================================
0x00        ``ID``                RO      0x4D444946   block identifier
0x04        ``CTRL``              RW      0            [0] ENABLE, [1] SINGLE (W1, reads 1 while pending), [2] CLEAR (W1, reads 0)
0x08        ``STATUS``            RO      0            [0] ACTIVE, [1] ARMED, [2] CLEARING
0x0C        ``IRQ_STATUS``        W1C     0            [0] SWEEP_DONE, [1] OVERRUN, [2] ACLR_FAIL, [3] MASK_FAIL, [4] LATE, [5] POINTS_LOST, [6] TABLE_ERR
0x10        ``IRQ_ENABLE``        RW      0            bits as ``IRQ_STATUS``
0x14        ``CLK_SEL``           RW      0            [0] source of the core clock: 0 ``clk_a``, 1 ``clk_b``, [1] SWITCH_IE (1.2)
0x18        ``CLK_STATUS``        RO/W1C  0            [0] source now running, [1] switch in progress, [2] SWITCH_DONE (1.2, W1C)
0x20        ``RBW``               RW      0x004        [7:0] CPS, cycles a sample (4 to 128), [8] COEF_SET
0x24        ``VBW``               RW      0x8000       [15:0] ALPHA, Q0.16
0x28        ``SETTLE``            RW      0x00000100   [15:0] THRESH, Q8.8 dB, [19:16] RATE_SHIFT
0x2C        ``DETECT``            RW      0            [1:0] MODE, [7:4] AVG_SHIFT
0x30        ``CPOWER``            RW      0            [0] ENABLE
0x40        ``SWEEP_COUNT``       RO      0            [15:0] completed sweeps, wraps
0x44        ``OVERRUN_COUNT`` RO          0            [15:0] overrun beats, saturating
0x48        ``POINT_COUNT``       RO      0            [10:0] points of the sweep that completed last (last index + 1, saturating at 2047), taken at its completion
0x50        ``ACLR_FAIL``         RO      0            [i] verdict of entry i, 1 = fail
0x54        ``MASK_FAIL``         RO      0            [i] verdict of entry 32 + i, 1 = fail
0x80-0xFC   ``RESULT``            RO      0            word w: [15:0] result of entry 2w, [31:16] result of entry 2w + 1
==========  ====================  ======  ===========  ===================================================================================================

``RBW``, ``VBW``, ``SETTLE``, ``DETECT`` and ``CPOWER`` are the shadow settings of section 6.2 of the specification. A read
returns the shadow value as written, so a ``CPS`` outside 4 to 128 reads back unclamped. The clamp of section 5.2 of the
specification applies only where the core uses the value, in the filter and in the spacing check of the west input.
``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its ``IRQ_ENABLE`` bit,
or, from release 1.2 on, while SWITCH_DONE and SWITCH_IE are both set. The core term reaches the port through a
synchronizer and a register of the control domain, so ``irq`` follows a change of ``IRQ_STATUS`` after three to four
``clk_ctrl`` edges. The switch term enters the same register, so ``irq`` follows SWITCH_DONE and SWITCH_IE one
``clk_ctrl`` edge later.

4.1 Switch done
---------------

From release 1.2 on, the end of a clock switch is reported in ``CLK_STATUS`` bit 2 (SWITCH_DONE) and can raise ``irq``
when ``CLK_SEL`` bit 1 (SWITCH_IE) is set. Both bits are in the control domain. SWITCH_IE is written together with the
source by the same ``CLK_SEL`` write and under the same acceptance (section 4.2). A taken write that names the other
source starts a switch. SWITCH_DONE is set one ``clk_ctrl`` edge after the synchronized running flags first show the
selected source alone, that is after ``CLK_STATUS`` bit 1 reads 0, so a read that sees bit 1 at 0 can still see bit 2
at 0. The next read sees it set. The rules below keep the bit to the last switch.

==================================================  =============================================================================
Event                                               SWITCH_DONE
==================================================  =============================================================================
Taken ``CLK_SEL`` write naming the other source     Cleared in the cycle the write is taken. This clear wins over a set in the
                                                    same cycle, so the bit never reports an earlier switch.
Taken ``CLK_SEL`` write naming the selected source  No switch starts and the bit is unchanged. SWITCH_IE takes the written value.
Selected source runs alone after a switch           Set once.
``CLK_STATUS`` write with bit 2 set                 Cleared. The other bits are ignored, and the response is OKAY in every state,
                                                    core reset included. A set in the same cycle wins, and the bit stays set.
Both reset pins low                                 Cleared, with SWITCH_IE and ``CLK_SEL``. Reset release never sets it.
Control or core reset alone                         Unchanged, with SWITCH_IE, so ``irq`` rises again after a control reset if
                                                    both are still set.
==================================================  =============================================================================

4.2 Core accesses during a switch
---------------------------------

A switch has settled when the synchronized running flags show the selected source alone. ``CLK_STATUS`` bit 1 reads 1
while it has not settled. The slave decides each access in its DECODE step, and a core access is an access that is
not local (last row of the table below), has full strobes and is decoded with the core out of reset. From release 1.3
on, a core access decoded while the switch has not settled is answered at once with SLVERR. No request goes to the
bridge, and the core sees nothing of it. The answer to each kind of access is given in this table, where the entries
marked 1.2 are unchanged from release 1.2.

===========================================================  ===================  ===================================  ======================================
Access                                                       Core in reset        Out of reset, switch settled         Out of reset, switch not settled (1.3)
===========================================================  ===================  ===================================  ======================================
``CLK_SEL`` write, SWITCH_IE with it                         taken at once (1.2)  checked by the core, SLVERR while a  SLVERR at once, nothing changes
                                                                                  sweep is active or armed (1.2)
Any other core-register access                               SLVERR (1.2)         through the bridge (1.2)             SLVERR at once, no effect
``CLK_SEL`` and ``CLK_STATUS`` reads, ``CLK_STATUS`` writes  local                local                                local
===========================================================  ===================  ===================================  ======================================

The core counts as in reset in this table while the control side sees the core reset (specification, section 3.1). A
``CLK_SEL`` write decoded after ``rst_core_n`` falls but before the control side sees the reset is answered with
SLVERR and changes nothing, because the core takes no request in reset (section 4.3).

The settled term goes false in the cycle in which a write naming the other source is taken, because it compares the
flags with the new select. No core request can be issued after that write until the new source runs alone, and a
``CLK_SEL`` write out of core reset is never taken while the switch has not settled. The rule protects the clock
switch, whose two-stage enables are glitch-free only while the select does not reverse with the new source's enable in
flight. If a stopped source restarted in that window, both clock gates could open and put a phase of well under 4.0 ns
on ``clk_core`` and ``clk_fwd``, so a reversal remains a core-reset action (section 4.3).

At nominal rates a switch settles within about 65 ns, before the slave can decide its next access, which it decides six
``clk_ctrl`` edges after a write is taken at the earliest. The SLVERR answers of this section are therefore seen only
when the new source is stopped or stopping. SWITCH_DONE and ``irq`` behave as in release 1.2.

4.3 Switch procedure
--------------------

To switch the core clock, the host writes ``CLK_SEL`` with the new source and SWITCH_IE at 1, waits for ``irq``, reads
``CLK_STATUS`` to find bit 2 set, bit 1 clear and bit 0 naming the new source, clears bit 2 with a write of 0x4, and
then arms the next sweep.

In general, after a ``CLK_SEL`` write answered with OKAY, the host waits until ``CLK_STATUS`` reads bit 1 low with bit 0
naming the source that it wrote. After a write that names the running source this holds at once. Such a write starts
no switch and does not set SWITCH_DONE, so a wait for SWITCH_DONE after it would time out. SWITCH_DONE and ``irq`` may
be used only after a write that named the other source. A write answered with SLVERR changed nothing and is not
followed by a wait, because SWITCH_DONE may still be set from an earlier switch. From release 1.3 on, every core access
ends with SLVERR until the wait ends, so an interrupt handler reads ``CLK_STATUS`` before ``IRQ_STATUS``.

If the new source has not started within the host's own time-out, the host asserts ``rst_core_n``, writes ``CLK_SEL``
naming the running source, which is taken at once in core reset, and releases the reset. The control side sees the
core reset from the third ``clk_ctrl`` edge after the pin falls (specification, section 3.1), so the write must be
decoded at least four ``clk_ctrl`` periods after the assertion. An earlier write is answered with SLVERR and can be
repeated. The failed source should be
kept from restarting until SWITCH_DONE is seen, because a restart while the reversal is in flight is the one case in
which the core clock can still glitch, and it then glitches with the core in reset.

5. Memory windows
=================

5.1 Coefficients
----------------

Word j of the coefficient SRAM is at 0x1000 + 4j. Bits [16L+15:16L] hold lane L's coefficient.

5.2 Segment table
-----------------

Entry i is at 0x2000 + 8i (low word) and 0x2004 + 8i (high word). Each word is written alone, through the SRAM's bit
mask. The fields are given in section 7.1 of the specification.

5.3 Trace
---------

Point p is at 0x8000 + 8p (low word) and 0x8004 + 8p (high word). The fields are given in section 6.4 of the
specification. A read of a point above 1023 does not exist, because the window ends at 0x9FFF.

6. Outcome where requests meet
==============================

The table gives the outcome wherever two requests can meet on one address or SRAM. The order of host transactions is
the order in which the slave takes them.

==================================================  =======================================================================
Case                                                Outcome
==================================================  =======================================================================
Host reads a trace point while no update runs       The low-word read takes both words of the point in one cycle, returns
                                                    the low word and holds the high word with the point's index.
High-word read after a low-word read of that point  Returns the held high word and releases the hold, so the two words
                                                    belong to one stored value. The point is never read torn, except
                                                    across a clearing pass or a core reset, which drop the hold.
High-word read of another point, or with no hold    Reads the high word from the SRAM.
Clearing pass or core reset after a low-word read   Drops the hold, so a high-word read after it reads the SRAM.
Host read meets an update of the same point         An update is in progress from its read edge to its write edge. A read
                                                    that arrives then waits and is served after the write, so it returns
                                                    the updated value. A read served before the update's read edge
                                                    returns the old value.
Host read of another point of the same bank pair    Served in any cycle in which the pair is neither read nor written by an
                                                    update. Updates always take precedence, and a read waits at most until
                                                    the pair is free.
Host trace read during the clearing pass            Waits until the pass ends and returns zero.
``CLEAR`` written during the clearing pass          Does not restart the pass and adds no pass, unless the core takes it
                                                    in the pass's last cycle (specification, section 6.4).
Coefficient or segment access during a sweep        SLVERR and nothing changes, when a sweep is active or starts in the
                                                    cycle in which the core takes the request.
``CLK_SEL`` write while a sweep is active or armed  Refused with SLVERR, nothing changes (SWITCH_IE and SWITCH_DONE
                                                    included). The check is made by the core, which is the only place
                                                    that arms sweeps, so no sweep can start between the check and the
                                                    switch. While the control side sees the core in reset (section 4.2)
                                                    the write is taken at once.
Second ``CLK_SEL`` write during a switch (1.3)      Taken only while the control side sees the core in reset. SWITCH_DONE
                                                    is then set once, when the last selected source runs alone, and
                                                    never while a stopped source holds the switch. Out of core reset the
                                                    write is answered at once with SLVERR and changes nothing.
Core access during a switch (1.3)                   SLVERR at once and no effect, until the selected source runs alone
                                                    (section 4.2).
``W1C`` of SWITCH_DONE as a switch sets it (1.2)    The set wins, and the bit stays set.
Switch started as SWITCH_DONE is set (1.2)          A taken ``CLK_SEL`` write that names the other source clears the bit
                                                    in the cycle a switch sets it. The clear wins, and the bit stays clear
                                                    until the new switch settles.
Setting written during a sweep                      Takes effect at the next sweep start (shadow register).
Overrun beat                                        Data dropped and counted. Markers merged into the previous accepted
                                                    sample's output (specification, section 5.1).
Overrun beat carrying ``bucket_last``               Adds one to the bucket-end count of the output in progress, so the
                                                    point index advances past a skipped point (specification, section 6.3).
Overrun beat carrying ``sweep_last``                Ends the sweep with the output in progress.
``W1C`` of an ``IRQ_STATUS`` bit as it is set       The event wins, and the bit stays set.
==================================================  =======================================================================
