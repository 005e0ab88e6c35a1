.. ============================================================================
.. integration.rst
.. Integration notes for the mannar_dif block
.. ============================================================================

=============================
Mannar-DIF integration notes
=============================

1. Block
========

``mannar_dif`` is the digital IF back end of the spectrum analyzer ASIC, delivered as one flat hard block on IHP SG13G2.
It takes complex samples from the downconverter on its west edge, filters them with a resolution-bandwidth FIR, forms
log video, detects and stores traces, measures channel power, and sends each video sample to its east neighbor on a
forwarded clock. A host programs it over AXI4-Lite from the north. The block is timed at 122.88 MHz in the cellular
mode and 100 MHz in the general mode, and its scan chains shift at 25 MHz.

1.1 Hand-off files
------------------

``make handoff`` writes the files below into ``build/handoff`` from the final database of the sign-off run, and checks
the LEF, the constraints and the Liberty views against that database (sections 2.3, 7.3 and 8.5). Release 1.4 is a new
layout made by the flow from sources that hold the function of release 1.3, so the database is the flow's final one.
Releases 1.2 and 1.3 were metal-only ECOs of release 1.1 (specification sections 14.3 and 14.4). The release run and
its figures are named in section 9.

==============================  ================================================================================
File                            Content
==============================  ================================================================================
``mannar_dif.gds``              layout with its fill, with the eight SRAMs as references to the kit's cells
``mannar_dif.lef``              abstract: outline, pins, obstructions (section 2.3)
``mannar_dif.v``                final netlist, flat, with scan chains, clock tree and hold cells
``mannar_dif_slow.spef``,       parasitics of the final layout for each RC corner of the sign-off (section 7.2)
``mannar_dif_typ.spef``,
``mannar_dif_fast.spef``
``mannar_dif_cellular.sdc``,    stand-alone constraints of each mode (section 7.1)
``mannar_dif_general.sdc``,
``mannar_dif_shift.sdc``
``mannar_dif_MODE_CORNER.lib``  six Liberty timing views, cellular and general at slow, typ and fast (section 8)
``mannar_dif.scan_chains.txt``  the flops of each scan chain in shift order, from ``scan_in`` to ``scan_out``
``mannar_dif.spares.txt``       every spare cell by instance, cell, place, clock domain of a flop, and the release
                                whose ECO used it
==============================  ================================================================================

The views need the kit's standard-cell and SRAM libraries beside them: ``sg13g2_stdcell`` and the SRAM macros
``RM_IHPSG13_1P_256x32_c2_bm_bist``, ``RM_IHPSG13_2P_256x32_c2_bm_bist``, ``RM_IHPSG13_1P_512x32_c2_bm_bist`` and
``RM_IHPSG13_1P_64x64_c2_bm_bist``.

2. Floorplan and pins
=====================

2.1 Outline
-----------

The die is 2464.56 x 1232.28 um, twice as wide as tall, so that the block sits in the row of IF blocks between the
downconverter (west) and its east neighbor. The core is 2441.28 x 1209.60 um, inset by 11.52 um east and west and
11.34 um north and south. The outline is frozen with the RTL.

The block carries the kit's fill on Metal1 to Metal5, TopMetal1 and Activ, because its LEF keeps the chip's fill out.
TopMetal2 holds no shape of the block. The kit's TopMetal2 rules are global, a density of 25% at least (TM2.c) and
70% at most (TM2.d) over the chip, so the chip must bring its own TopMetal2 over the block: for the chip to meet TM2.c
with no credit from elsewhere, its straps and fill must cover at least 25% of the block's 3,037,100 um2, that is
759,300 um2 of TopMetal2 over the block, and at most 70%. The block's sign-off leaves the density rules out, since the
block is judged as a block, and ``signoff/mannar_dif_density.toml`` runs them once on each release's filled GDS, where
TM2.c alone is open as the chip's item. The hand-off SPEF and the views leave the fill out. Measured as grounded
wires on release 1.1's layout, the pessimistic bound, the fill added 14.1% of net capacitance and took the worst setup
slack from +0.254 to +0.077 ns at the slow corner (specification section 11.6), so a chip-level extraction of the
filled layout is advised.

The block holds 83 groups of spare cells (1,487 cells, 2.0% of the logic area), fixed in place with their inputs tied
to their own tie cells and their outputs open. Spare flops are clocked by the core clock, or by the control clock in
three groups among the host registers, and are not in the scan chains. ``mannar_dif.spares.txt`` lists them. A change
of function after tape-out can be made on Metal1 to Metal5 with them, as specification section 14.2 describes.
Release 1.2 used 26 of them for the switch-done interrupt, and release 1.3 used twelve gates and one spare diode more
for the host-port change (specification sections 14.3 and 14.4). The spare map marks each used spare with the release whose ECO used it (1.2 or
1.3). The three control-clock groups among the host registers have no free NAND, NOR, multiplexer or AND-OR gate left,
so a later change of the host registers takes its gates from the groups around them.

The SRAMs lie along the edges, each with its signal pins facing the logic. Their place in the final layout is given in
this table (lower-left and upper-right corners).

===============================  ===============================  =======  ====================================
Instance                         Macro                            Orient.  Box (um)
===============================  ===============================  =======  ====================================
``u_fir.u_hist0.u_macro``        RM_IHPSG13_2P_256x32_c2_bm_bist  MX       (11.52, 11.34) (714.35, 148.31)
``u_fir.u_coef.u_macro``         RM_IHPSG13_1P_256x32_c2_bm_bist  R0       (11.52, 249.48) (428.16, 368.26)
``u_fir.u_hist1.u_macro``        RM_IHPSG13_2P_256x32_c2_bm_bist  R0       (11.52, 1081.08) (714.35, 1218.05)
``u_cpower.u_segments.u_macro``  RM_IHPSG13_1P_64x64_c2_bm_bist   R0       (754.56, 1152.90) (1539.04, 1217.26)
``u_trace.u_trace_e0.u_macro``   RM_IHPSG13_1P_512x32_c2_bm_bist  MX       (1579.20, 11.34) (1995.84, 202.68)
``u_trace.u_trace_e1.u_macro``   RM_IHPSG13_1P_512x32_c2_bm_bist  MX       (2036.16, 11.34) (2452.80, 202.68)
``u_trace.u_trace_o0.u_macro``   RM_IHPSG13_1P_512x32_c2_bm_bist  R0       (1579.20, 355.32) (1995.84, 546.66)
``u_trace.u_trace_o1.u_macro``   RM_IHPSG13_1P_512x32_c2_bm_bist  R0       (2036.16, 355.32) (2452.80, 546.66)
===============================  ===============================  =======  ====================================

2.2 Signal pins
---------------

The block has 202 signal pins, each a 0.20 x 0.72 um rectangle at the die edge, on Metal3 on the west and east edges
and on Metal2 on the north and south edges. The pins of each group lie in the span given below (the pin centre's
coordinate along the edge). The LEF gives every pin's exact place.

=====  ======  =========================================================  ==================
Edge   Layer   Pins                                                       Span (um)
=====  ======  =========================================================  ==================
west   Metal3  ``if_tuser``, ``if_tvalid``, ``rst_core_n``, ``if_tdata``  y 566.6 to 640.1
west   Metal3  ``clk_b``, ``clk_a``                                       y 719.9 and 722.0
east   Metal3  ``clk_fwd``, ``vid_user``, ``vid_valid``, ``vid_rate``,    y 587.6 to 644.3
               ``vid_data``
north  Metal2  ``irq``, ``rst_ctrl_n``, ``s_axil_*``, ``clk_ctrl``        x 1561.4 to 1830.2
north  Metal2  ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``             x 2434.9 to 2442.1
south  Metal2  ``scan_out``, ``scan_in``                                  x 735.8 to 771.8
south  Metal2  ``test_mode``, ``scan_en``, ``scan_clk``                   x 1230.2 to 1235.0
=====  ======  =========================================================  ==================

The four address bits at the north-east corner are read by nothing (every register is a 32-bit word), so the pin
placer of release 1.0 put them apart from their buses.

Release 1.4 is a drop-in replacement for release 1.3. Its die, and every signal pin's name, direction, layer and
rectangle, are taken from a record of release 1.3's layout (``doc/releases/1.3.pins``, written by ``make pin-record``
from run 030's database), not from the pin placer. The pins stage places each pin from the record and stops on any
difference, ``make pin-check`` compares the placed database with the record in CI, and ``make handoff`` compares the
hand-off LEF with it (``make lef-pin-check``). Each check was seen to fail on one moved pin. ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are driven low. Every other input
drives one cell near its pin, a buffer or, on 64 inputs, a hold delay cell, as in release 1.3, and ``scan_en`` drives
three buffers and six antenna diodes; every output is driven by one buffer. The Liberty views give the pin
capacitances.

2.3 Abstract
------------

The LEF holds the outline as a class BLOCK macro, every pin with its shapes, and obstructions over the whole die on
Metal1 to Metal5 and TopMetal1, with each pin cut out at the layer's minimum spacing (the supply pins too, on
TopMetal1). TopMetal2 is free for the chip. ``make lef-check`` compares the LEF with the final database (size, every
pin's name, direction, use, layer and shapes, obstruction cover outside the pins, no obstruction over a pin, TopMetal2
free), and ``make lef-check-cases`` shows it failing on a moved pin, a renamed pin and a gap in an obstruction.

Each signal pin carries the antenna figures that the block adds to the net joining it, so that a chip-level antenna
check can count the block's side. Inputs give the gate area of the port buffer behind the pin (zero for the four
unconnected AXI address bits), outputs give the output buffer's diffusion area, and an input with antenna diodes
inside the block (``scan_en`` in release 1.0) also gives their diffusion area. The partial metal and cut areas of each
layer are the areas of the merged wires, vias, router patches and pin shapes of that net in the final database, given
to 0.0001 um2, with a statement only for the layers that the net uses. ``make lef-check`` recomputes every figure from
the database by its own code, and ``make lef-check-cases`` also shows it failing on a changed gate area, a dropped
metal area, a gate area on an output, a dropped diode area and a cut area on the wrong layer.

The antenna figures of release 1.4 are held to release 1.3's (``doc/releases/1.3.antenna``) as bounds, so that a chip
checked with release 1.3's abstract stays correct: on every pin the gate and diffusion areas are no less, and the
partial metal and cut areas of every layer no more, than release 1.3's. ``make lef-pin-check`` applies the bounds to
the hand-off LEF, and ``make lef-pin-check-cases`` shows it failing on a grown metal area and on a shrunk gate area.

Releases 1.4 and 1.5 meet these bounds by keeping release 1.3's pin nets as they were. Each pin net has release 1.3's cells,
with their masters, places and orientations, and release 1.3's wiring, taken from a record of release 1.3's layout
rebuilt from its commit (``doc/releases/1.3.pinnets``, written by ``make pin-net-record``, which takes the record only
when its pin nets give release 1.3's antenna figures exactly). The hand-off LEF of release 1.4 is within the bounds on
all 202 pins (run 045), and so are those of releases 1.5, 1.6 and 1.7 (runs 048, 050 and 051). Behind its port cell
each input drives the release's own logic, so the pin capacitances of the Liberty views are the release's.

3. Supply
=========

The block has one supply, ``VDD`` at 1.2 V, and ground ``VSS``. Both are vertical TopMetal1 straps, 4 um wide and
75.6 um apart for each net, running from y = 11.12 to 1221.16 um: ``VSS`` from x = 23.12 um and ``VDD`` from
x = 37.12 um, 33 and 32 straps. A few short pieces of the same nets stand where an SRAM interrupts the pattern.
The chip's grid feeds the block from horizontal TopMetal2 straps with a via array at each crossing.

The block's static drop figure assumes crossings in four rows at y = 161.34, 461.34, 761.34 and 1061.34 um, 300 um
apart, which gives 262 feed points. The drop is analyzed at the activity of the sweep window (specification section
14.5), where it is under 0.05% on each net (section 9).

The power of releases 1.0 to 1.3 was given as 43.7 mW for a sustained sweep. That figure is the average of the whole
workload run, in which the sweep is about a tenth of the time, and so it is not the sweep's power. Release 1.3 draws
63.4 mW at the typical corner over the sweep alone (run 033), and its static drop at that activity is 0.044%. A
chip's power budget for those releases should use 63.4 mW. Release 1.4 draws 41.0 mW over the same window (run
045), with a static drop of 0.044%, and releases 1.5 to 1.7, one layout, 41.7 mW (runs 048, 050 and 051), with a
static drop of 0.052%.
A chip grid whose TopMetal2 pitch is coarser than 300 um over the block must repeat the analysis at the top, where the
block's share adds to the chip's own drop. The SRAMs are fed inside the block through Metal5 straps across their
Metal4 supply pins.

4. Clocks
=========

4.1 Pins and modes
------------------

The block has four clock pins. The two sample clocks must both run whenever the block runs, and the downconverter
launches its stream on the one that the block has selected.

============  =====  =======  ===========  =============================================================
Pin           Edge   MHz      Period (ns)  Use
============  =====  =======  ===========  =============================================================
``clk_a``     west   122.88   8.138        sample clock of the cellular mode
``clk_b``     west   100      10.000       sample clock of the general mode
``clk_ctrl``  north  61.44    16.276       AXI4-Lite and the control registers, asynchronous to the core
``scan_clk``  south  25       40.000       scan shift, both domains, with ``test_mode`` high
``clk_fwd``   east   as core               output, the core clock forwarded to the east neighbor
============  =====  =======  ===========  =============================================================

The insertion delay from ``clk_a`` or ``clk_b`` to the core registers is at most 2.7 ns at the slow corner, with the
two pins within 0.3 ns of each other, so that the west interface can be timed against the downconverter's own tree.
The shortest high or low phase of the core clock at its registers and at ``clk_fwd`` is at least 4.0 ns at every
corner, against the 4.069 ns half period of ``clk_a``. Section 9 gives the figures.

4.2 Switching the sample clock
------------------------------

``CLK_SEL`` (address 0x14, bit 0: 0 ``clk_a``, 1 ``clk_b``) selects the core clock, and ``CLK_STATUS`` (0x18, bit 0
the source now running, bit 1 a switch in progress) reports it. The switch is glitch-free: the running source stops at
its own falling edge, and the new one starts after two of its own falling edges once the old one is seen stopped. From
release 1.2 on, ``CLK_STATUS`` bit 2 (SWITCH_DONE, write one to clear) reports the end of the last switch, and
``CLK_SEL`` bit 1 (SWITCH_IE) lets it raise ``irq`` (interface description, section 4.1). From release 1.3 on, every
core access made while a switch has not settled ends at once with SLVERR, so a switch never holds the host port
(interface description, section 4.2). The host switches as follows.

1. Wait until no sweep is active or armed. A write to ``CLK_SEL`` while a sweep is active or armed is answered with
   SLVERR and changes nothing, SWITCH_IE included.
2. Write ``CLK_SEL`` with the new source and SWITCH_IE at 1. The write clears SWITCH_DONE, so a bit left set by an
   earlier switch never raises ``irq`` for this one. After a write answered with SLVERR, which changed nothing, go back
   to step 1 and do not wait, because a SWITCH_DONE left from an earlier switch would end the wait at once.
3. Wait until ``CLK_STATUS`` reads bit 1 low with bit 0 equal to the new selection. After a write that named the other
   source, ``irq`` may be used instead, and ``CLK_STATUS`` then reads bit 2 set. Write 0x4 to ``CLK_STATUS`` to clear
   bit 2, which also drops the switch term of ``irq``. A switch took 33 to 36 core cycles in the switch test.
4. Move the downconverter's stream to the new clock, then arm the next sweep.

A write that names the source already running starts no switch and leaves SWITCH_DONE as it was, so step 3 is met at
once, and a wait for ``irq`` after it would time out. SWITCH_DONE is set one ``clk_ctrl`` edge after bit 1 falls, so a
poll that ends on bit 1 may read bit 2 still at 0. Until step 3 is met, every core access ends with SLVERR. ``irq``
also carries the core interrupts, so the handler reads ``CLK_STATUS`` before ``IRQ_STATUS``, because a read of
``IRQ_STATUS`` during an unsettled switch ends with SLVERR.

If the new source has not started within the host's own time-out, the host asserts ``rst_core_n``, writes ``CLK_SEL``
naming the running source, which is taken at once in core reset, and releases the reset (section 5.2). The write must
reach the slave at least four ``clk_ctrl`` periods after the assertion, because the control side sees the core reset
only from the third edge after the pin falls. An earlier write is answered with SLVERR and can be repeated. The failed
source should be kept from restarting until SWITCH_DONE is seen. A restart while the reversal is in flight is the one
case in which the switch can still open both clock gates and put a short phase on ``clk_core`` and ``clk_fwd``, and
with this procedure that happens only with the core in reset. For the same reason a ``CLK_SEL`` write out of core
reset is refused while a switch has not settled.

Release 1.3 does not change the limits of the clock switch below, which come from its base layers.

* ``clk_a`` must run when both reset pins are released. With both pins low, the enable of source A is held on, so a
  stopped ``clk_a`` looks like A running alone. The first core access then waits for the core with no time-out, and no
  ``CLK_SEL`` write can start ``clk_b``.
* A source that stops while its enable is on cannot be left. That source clocks its own enable, so the running flags
  stay as they were, the switch still reads as settled, and a core access waits for the core. Asserting ``rst_core_n``
  ends the access with SLVERR, because the bridge ends a pending request in core reset. A ``CLK_SEL`` write naming the
  other source is then taken in core reset, but it does not start that source while the stopped one is enabled. The
  core clock returns only when the stopped source runs again or, for ``clk_b`` stopped low, when both reset pins are
  asserted. A source that stopped high keeps its clock gate open, so ``clk_core`` stays high until that source runs.

A clock-loss detector, and a switch that can leave a dead source, need a revision of the base layers.

``clk_fwd`` follows the core clock through the switch, so the east neighbor sees the source change without a short
phase. The switch test repeats this twenty times between short sweeps, and its results are in the clock-switch test
document.

4.3 East interface
------------------

The east neighbor captures ``vid_*`` with ``clk_fwd``. The block meets these output budgets at the pins, counted from
the rising edge of ``clk_fwd`` at its pin, with 20 fF on every output.

========  ======================  ======================  ========================================
Mode      Output delay, max (ns)  Output delay, min (ns)  ``vid_*`` changes after ``clk_fwd`` (ns)
========  ======================  ======================  ========================================
cellular  3.7                     -0.4                    from 0.4 to 8.138 - 3.7 = 4.438
general   4.5                     -0.5                    from 0.5 to 10.000 - 4.5 = 5.500
========  ======================  ======================  ========================================

The west inputs are timed against the mean arrival of the core clock at the west registers (cellular 0.4 to 3.3 ns,
general 0.5 to 4.0 ns of input delay), and the AXI4-Lite port and ``irq`` against the control clock at its registers
(0 to 7.3 ns). Section 8.3 gives the east figures from the Liberty views.

5. Resets
=========

Both reset pins are active low and asynchronous. Each domain releases its reset through a two-stage synchronizer of its
own clock, so a reset pin can be driven from any domain.

5.1 Start-up
------------

Hold both pins low while the clocks start, so that ``CLK_SEL`` and the clock switch return to ``clk_a``. Release
``rst_ctrl_n`` and ``rst_core_n`` with ``clk_a`` running (section 4.2). After the core reset the trace store clears all
its points, which takes 512 core cycles, and no sweep starts meanwhile. Then load the coefficient SRAM and the segment
table, write the sweep settings, enable the interrupts, and arm a sweep with ``CTRL.SINGLE`` or ``CTRL.ENABLE``.

5.2 Core reset alone
--------------------

While ``rst_core_n`` is low, west samples are ignored, ``vid_valid`` is low and ``vid_data``, ``vid_rate`` and
``vid_user`` are zero, and every host access to a core address is answered with SLVERR. ``CLK_SEL`` and
``CLK_STATUS`` stay accessible, and the core clock keeps its source. A sweep in progress is abandoned without further
video, trace writes or verdicts. The settings return to their reset values and must be written again, while the
coefficient and segment SRAMs keep their contents. After the release the trace store clears its points (512 core
cycles) before a sweep can start. An access in flight in the host bridge when the reset falls is answered with SLVERR,
unless the control side takes its answer before it sees the reset (specification, section 3.1). A write answered with
SLVERR may or may not have taken effect. A ``CLK_SEL`` write decoded from the third ``clk_ctrl`` edge after the fall
is taken at once, which the recovery from a source that does not start uses (section 4.2).

5.3 Control reset alone
-----------------------

While ``rst_ctrl_n`` is low, the AXI4-Lite ready and valid outputs and ``irq`` are low, and a transaction in progress
is dropped without a response. The core keeps running, including a sweep in progress, and ``CLK_SEL`` keeps its value,
so the core clock does not move. SWITCH_DONE and SWITCH_IE keep theirs too, so ``irq`` rises again after the release if
both are set. The slave accepts an address from the second rising edge of ``clk_ctrl`` after its
synchronizer has released.

5.4 Both resets
---------------

With both pins low, ``CLK_SEL`` returns to 0 with SWITCH_IE, SWITCH_DONE is cleared, and the switch selects
``clk_a``. The assertion can cut a short pulse on
the core clock, which is harmless because every core and control flop is in reset at the same time.

6. Test
=======

With ``test_mode`` high, both domains run on ``scan_clk``, the reset pins reach the flops directly, and ``scan_en``
selects shift; ``scan_en`` is also the test enable of every clock gate. Keep ``test_mode`` and ``scan_en`` low in
function. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the core domain's flops,
1,039 or 1,040 each, and chain 7 the control domain's 181. Each chain puts its falling-edge flops first, so no lockup
latch is needed. The flops of the clock switch and of the synchronizers are on no chain. ``mannar_dif.scan_chains.txt``
lists each chain's flops in shift order.

The three registers that release 1.2 added (a pending switch, SWITCH_DONE and SWITCH_IE, specification section 14.3) are
spare flops, which are not scan flops, so they are on no chain and the chains are those of release 1.1. In capture they
hold values that the patterns do not set, so pattern generation must take them as unknown sources. That costs the
stuck-at faults of the 25 flops and gates of the change, about 170 before collapsing (the spare buffer lies on a scan
path and stays tested), and the faults of ``s_axil_rdata[1]``, ``s_axil_rdata[2]`` and ``irq`` next-state logic whose
effect reaches a scan flop only through them. The figure is a count of the cells' pins, not the result of a pattern
generator, which the project does not run. The new registers are covered by the functional testbench on the ECO netlist.

Release 1.3 adds no register. Its twelve gates (specification section 14.4) read the settled flag of the clock switch,
which is formed from synchronizer outputs that are not scan flops, so pattern generation must take the flag as unknown
and the faults that need it at 0 are lost. Counted by pins, the twelve gates have 34, that is at most 68 stuck-at
faults. Faults of the slave's decode terms that reach the five registers behind the gates only while a core request is
issued can be masked as well. No pattern generator was run for this figure either.

Shift is timed at 25 MHz in the shift mode, with ``test_mode`` and ``scan_en`` high and both reset pins held high, and
every chain was simulated shifting through the final netlist. Capture, with ``test_mode`` high and ``scan_en`` low, is
not one of the sign-off modes. In capture both domains and the crossings between them run on ``scan_clk``, so pattern
generation must mask the receiving flops of the synchronizers and the host bridge, and capture timing is for the chip's
test constraints.

7. Constraints and parasitics
=============================

7.1 Constraints
---------------

``mannar_dif_cellular.sdc``, ``mannar_dif_general.sdc`` and ``mannar_dif_shift.sdc`` are plain SDC, written by
``make handoff`` from the final database. Each holds the mode's clocks and generated clocks (``clk_core`` at the output
of the clock switch and ``clk_fwd`` at its pin), the case analysis that selects the mode, the port budgets of section
4.3 with their reference pins resolved to register clock pins, the drivers and loads of the ports, the exceptions with
their reasons as comments, uncertainty and derates. They name leaf pins of the final netlist and need no script.

The port budgets count from the mean clock arrival at the registers that each port meets, so each budget refers to the
clock pin of the register nearest that mean, ``u_cpower.measured[0]`` for the core ports and ``u_bridge.ctl_rdata[12]``
for the control ports. The sign-off picks the nearest register at each corner on its own, while a file names one
register for all corners, the one nearest the mean over the slow, typical and fast corners together. Its clock arrives
within 3.3 ps of the sign-off's choice at every corner, so a port path's slack differs from the sign-off's by 3.4 ps at
most. Timers keep one reference pin for each port and clock edge, so a file cannot give different registers for the
maximum and the minimum.

7.2 Parasitics
--------------

The three SPEF files are one extraction of the final layout with the kit's OpenRCX rules for SG13G2 and the kit's via
resistances. The rules are nominal, so the slow and fast files carry every capacitance scaled by 1.12 and 0.88, as
the sign-off scales them, and all three files use ``*C_UNIT 1 PF``. Resistance is the same in all three. Use the slow
file with the slow libraries and the fast file with the fast ones.

=================  ==================  =================================
File               Capacitance factor  Corner
=================  ==================  =================================
``..._slow.spef``  1.12                slow, 1.08 V, 125 C
``..._typ.spef``   1.00                typical, 1.20 V, 25 C
``..._fast.spef``  0.88                fast, 1.32 V, -40 C (SRAMs -55 C)
=================  ==================  =================================

7.3 Check of the constraints
----------------------------

``make handoff`` reads each mode's file back in a fresh OpenSTA session with the final netlist, the kit's libraries
and the SPEF of the corner, at the slow and the fast corner, and compares the worst setup and hold slack with the
sign-off's. It fails on a difference of more than 5 ps, and ``make handoff-sdc-fault`` shows it failing on a file with
one uncertainty changed. The timer must run with propagated clocks, on-chip variation, and the recovery, removal and
clock-gating checks, as the files' headers say. Section 9 gives the result of the release run.

8. Timing views
===============

``make handoff`` writes a Liberty view of the block for each mode that carries data and for each corner. Each view is
written with ``write_timing_model`` from the final database and the SPEF of its corner, in a session with only that
corner loaded, holds one cell ``mannar_dif``, and has the file's name as its library name.

8.1 Modes and corners
---------------------

The six views are listed below. A view is timed against the sample clock that its mode selects with ``CLK_SEL``.

================================  ========  ============  =====================
File                              Mode      Sample clock  Corner
================================  ========  ============  =====================
``mannar_dif_cellular_slow.lib``  cellular  ``clk_a``     slow, 1.08 V, 125 C
``mannar_dif_cellular_typ.lib``   cellular  ``clk_a``     typical, 1.20 V, 25 C
``mannar_dif_cellular_fast.lib``  cellular  ``clk_a``     fast, 1.32 V, -40 C
``mannar_dif_general_slow.lib``   general   ``clk_b``     slow, 1.08 V, 125 C
``mannar_dif_general_typ.lib``    general   ``clk_b``     typical, 1.20 V, 25 C
``mannar_dif_general_fast.lib``   general   ``clk_b``     fast, 1.32 V, -40 C
================================  ========  ============  =====================

The fast views use the SRAMs' characterization at -55 C, which is the kit's only fast one for them. Shift has no view.

8.2 Arcs
--------

Every view holds the arcs below. Delays are tables over the load on the pin. The capacitance of an output pin in the
view is the block's own wiring on that net, and a chip-level timer adds it to the load of the net, as the tables
expect. Setup and hold are single values.

==================================  ====================  ================================================
Pins                                Arc, related pin      Meaning
==================================  ====================  ================================================
``vid_*``                           rising_edge,          Delay from the sample clock's rising edge at its
                                    sample clock          pin, through the clock switch, the tree, the
                                                          output register and the east delay cells
``clk_fwd``                         combinational,        Insertion delay of the sample clock to
                                    positive unate,       ``clk_fwd``, for rise and fall
                                    sample clock
``if_*``                            setup_rising,         Setup and hold at the sample clock's pin, the
                                    hold_rising,          worst over the registers that each input reaches
                                    sample clock
``s_axil_*`` inputs                 setup_rising,         Setup and hold at the ``clk_ctrl`` pin
                                    hold_rising,
                                    ``clk_ctrl``
``s_axil_*`` outputs, ``irq``       rising_edge,          Delay from the rising edge at the ``clk_ctrl``
                                    ``clk_ctrl``          pin
``clk_a``, ``clk_b``, ``clk_ctrl``  min_clock_tree_path,  Earliest and latest arrival at any register the
                                    max_clock_tree_path   clock reaches in the mode, the clock switch's
                                                          own flops included
==================================  ====================  ================================================

A chip-level timer carries the sample clock through the ``clk_fwd`` arc to the east neighbor, so the neighbor's
registers see the block's insertion delay. A combinational generated clock on the block's ``clk_fwd`` pin, with the
sample clock pin as its source, gives the same latency.

8.3 East interface in the views
-------------------------------

``clk_fwd`` and every ``vid_*`` output count from the same edge of the sample clock, so a ``vid_*`` output changes
after ``clk_fwd`` by the difference of their two arcs. The table below is computed from the six views of the release
run at 20 fF on every pin, by ``scripts/handoff/east_window.py``, against the window of section 4.3.

.. include:: east_window.rst.inc

8.4 Limits of the views
-----------------------

The views leave out the items below, which the chip's timing must cover otherwise.

=================  =============================================================================================
Item               Treatment in the views
=================  =============================================================================================
Early delays       Each arc holds the late arrival of its corner. The early arrival was up to 87 ps sooner at
                   the slow corner and 31 ps at the fast one in run 010. Nearly all of it lies in the clock
                   path that ``clk_fwd`` and ``vid_*`` share, so their difference changes by less than 1 ps.
On-chip variation  The block's own derates of 5% are left out. The chip's derate applies to each arc as a whole.
Input transition   The arcs assume an ideal edge at the clock and data pins and depend on the load only.
Test ports         ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` have no arcs. They are
                   static in both modes or serve shift, which is timed with the shift constraints, the netlist
                   and the SPEF.
Resets             ``rst_core_n`` and ``rst_ctrl_n`` have no arcs. They are asserted asynchronously and released
                   through the block's own synchronizers (section 5).
Unused host bits   ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]`` reach no register, and ``s_axil_bresp[0]``
                   and ``s_axil_rresp[0]`` are tied low, so they have no arcs.
Clock switching    A view holds one source. The switch-over and the crossings inside the block are covered by
                   the block's own constraints.
Supply pins        ``VDD`` and ``VSS`` appear as input pins without arcs.
=================  =============================================================================================

Where these matter, time the block flat with its netlist, the SPEF of the corner and the stand-alone constraints of
section 7.

8.5 Check of the views
----------------------

``make handoff`` checks every view with ``scripts/handoff/check_model.tcl`` and fails when a check fails. A view
passes when each ``vid_*``, ``if_*`` and ``clk_fwd`` pin and each AXI4-Lite handshake pin has its arcs from section 8.2,
no delay table holds a negative value, and the view agrees with flat timing of the routed database and the same SPEF
within 20 ps. The delays compared are ``clk_fwd``, ``vid_data[0]`` and ``vid_valid`` (rise and fall, 20 fF) and the
setup and hold of ``if_tdata[0]`` and ``if_tvalid``.

9. Figures of the release run
=============================

The release run of release 1.7 (run 051) built the block from a clean checkout of the release commit with ``make
signoff`` and ``make handoff``. Its layout is release 1.5's (run 048), every layer equal. Its sign-off gave SIGNOFF
PASS, and every hand-off view passed its check, the comparison of the LEF's pins and antenna figures with release 1.3's
included (section 2.3). The figures below come from release 1.7's sign-off, from the project's own checks on its layout
and from the hand-off checks, beside those of release 1.4 (run 045). Slack is the worst over the slow, typical and fast
corners.

========================================  ======================================  ======================================  =====================
Figure                                    Release 1.7 (run 051)                   Release 1.4 (run 045)                   Limit
========================================  ======================================  ======================================  =====================
setup slack, cellular / general / shift   +0.443 / +0.483 / +2.093 ns             +0.386 / +0.771 / +2.168 ns             0
hold slack, cellular / general / shift    +0.110 / +0.110 / +0.073 ns             +0.045 / +0.045 / +0.045 ns             0
hold at the east outputs, general, fast   +0.208 ns                               +0.202 ns                               0
insertion from ``clk_a`` / ``clk_b``      2.320 / 2.323 ns (slow)                 2.290 / 2.293 ns (slow)                 2.7 ns, within 0.3 ns
skew at the core registers and SRAMs      0.562 ns                                0.554 ns                                0.6 ns
shortest core-clock phase, slow/typ/fast  4.038 / 4.045 / 4.056 ns                4.043 / 4.048 / 4.057 ns                4.0 ns
worst duty-cycle distortion, slow         35.2 ps                                 26.4 ps                                 40 ps
clock-switch test                         20 switches, 21,909 cycles              20 switches, 21,907 cycles              50,000 cycles
static drop, worst net, sweep window      0.052% (262 feed points)                0.044% (262 feed points)                2%
power, sweep window, typical              41.70 mW                                41.04 mW                                53.907 mW
die                                       2464.56 x 1232.28 um                    the same                                3,037,100 um2
east window, smallest margin              0.345 ns (general, fast, early side)    0.338 ns (general, fast, early side)    0
LEF check, antenna figures included       every item passed                       every item passed                       none
LEF pins and antenna bounds               202 pins equal, 202 within bounds       202 pins equal, 202 within bounds       release 1.3's
========================================  ======================================  ======================================  =====================

Release 1.7's sign-off does not run the density rules, which run in their own configuration, nor the kit's extra rules,
which passed once on the same layout (run 050). It treats the SRAMs as the kit's black boxes in DRC and LVS. The drop
figure holds for the TopMetal2 rows of section 3. The Liberty views were written and checked in one session for each
mode and corner, because a session with several corners loaded gives the fast view the slow corner's delays.
