.. ============================================================================
.. integration.rst
.. Integration notes for the mannar_dif block
.. ============================================================================

=============================
Mannar-DIF integration notes
=============================

1. Block view
=============

``mannar_dif`` is a hard block with its signal pins on Metal2 to Metal5 along its four edges and its supply pins on
vertical TopMetal1 straps. TopMetal2 is free for the chip's grid, which feeds the block where its straps cross the
TopMetal1 pins. The block's drop figure assumes horizontal TopMetal2 straps at a pitch of 300 um or less, each with a
via array to every TopMetal1 pin that it crosses (section 11.3 of the specification). The outline is twice as wide as tall, so the block sits in the row of IF blocks between the
downconverter (west) and its east neighbor. The outline of the current floorplan is given in section 11.1 of the
specification, and it is frozen together with the RTL.

===========  ==================================================================================================
Edge         Pins
===========  ==================================================================================================
west         ``clk_a``, ``clk_b``, ``rst_core_n``, ``if_tvalid``, ``if_tdata``, ``if_tuser``
east         ``clk_fwd``, ``vid_valid``, ``vid_data``, ``vid_rate``, ``vid_user`` (above the odd trace SRAMs)
north        ``clk_ctrl``, ``rst_ctrl_n``, ``s_axil_*``, ``irq`` (east of the segment SRAM)
south        ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
===========  ==================================================================================================

2. Clocks
=========

Both sample clocks must run whenever the block runs, because the clock switch synchronizes each source's enable with
the other source. The host selects the source with ``CLK_SEL`` while no sweep is active or armed, then waits until
``CLK_STATUS`` shows the new source running before it arms a sweep. The downconverter must launch its stream on the
same clock. The insertion delay from either sample pin to the core registers is held at 2.7 ns or less, with the two
within 0.3 ns, so that the west interface can be timed against the downconverter's own tree.

``clk_fwd`` is the core clock, taken from the tree beside the east registers. The east neighbor captures ``vid_*``
with it. The block meets these budgets at the ``clk_fwd`` pin, with 20 fF on every output.

==========  ==============================  ==============================
Mode        Output delay, max (ns)          Output delay, min (ns)
==========  ==============================  ==============================
cellular    3.7                             -0.4
general     4.5                             -0.5
==========  ==============================  ==============================

So in the cellular mode a ``vid_*`` output settles at the pin at most 8.138 - 3.7 = 4.438 ns after a rising edge of
``clk_fwd``, and does not change earlier than 0.4 ns after that edge (0.5 ns in the general mode). The west inputs are timed against the mean arrival of
the core clock at the west registers (cellular 0.4 to 3.3 ns, general 0.5 to 4.0 ns), and the AXI4-Lite port and
``irq`` against the control clock (0 to 7.3 ns).

3. Resets and start-up
======================

Hold both reset pins low while the clocks start, so that ``CLK_SEL`` and the clock switch return to ``clk_a``. Release
``rst_ctrl_n`` and ``rst_core_n``. After the core reset the trace clearing pass runs for 512 core cycles, and no sweep
starts meanwhile. Then load the coefficient SRAM and the segment table, write the sweep settings, enable the interrupts,
and arm a sweep with ``CTRL.SINGLE`` or ``CTRL.ENABLE``. Each reset alone behaves as section 3 of the specification
states. In particular, a control reset alone leaves the core clock and a running sweep untouched.

4. Test
=======

With ``test_mode`` high, both domains run on ``scan_clk`` and the reset pins reach the flops directly. ``scan_en``
selects shift. There are eight chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 hold the core domain, chain 7
the control domain. The clock-switch and synchronizer flops are on no chain.

5. Timing views
===============

``make handoff`` writes a Liberty view of the block for each mode that carries data and for each corner, next to the
LEF, GDS, netlist and SPEF in ``build/handoff``. Each view is extracted from the routed database and its parasitics
with ``write_timing_model``, holds one cell ``mannar_dif``, and has the file's name as its library name.

5.1 Modes and corners
---------------------

The six views are listed below. A view is timed against the sample clock that its mode selects with ``CLK_SEL``.

================================  ========  ============  ===========================
File                              Mode      Sample clock  Corner
================================  ========  ============  ===========================
``mannar_dif_cellular_slow.lib``  cellular  ``clk_a``     slow, 1.08 V, 125 C
``mannar_dif_cellular_typ.lib``   cellular  ``clk_a``     typical, 1.20 V, 25 C
``mannar_dif_cellular_fast.lib``  cellular  ``clk_a``     fast, 1.32 V, -40 C
``mannar_dif_general_slow.lib``   general   ``clk_b``     slow, 1.08 V, 125 C
``mannar_dif_general_typ.lib``    general   ``clk_b``     typical, 1.20 V, 25 C
``mannar_dif_general_fast.lib``   general   ``clk_b``     fast, 1.32 V, -40 C
================================  ========  ============  ===========================

The fast views use the SRAMs' characterization at -55 C, which is the kit's only fast one for them. Shift has no view.

5.2 Arcs
--------

Every view holds the arcs below. Delays are tables over the load on the pin. The capacitance of an output pin in the
view is the block's own wiring on that net, and a chip-level timer adds it to the load of the net, as the tables
expect. Setup and hold are single values.

===================================  ======================  ================================================
Pins                                 Arc, related pin        Meaning
===================================  ======================  ================================================
``vid_*``                            rising_edge,            Delay from the sample clock's rising edge at its
                                     sample clock            pin, through the clock switch, the tree, the
                                                             output register and the east delay cells
``clk_fwd``                          combinational,          Insertion delay of the sample clock to
                                     positive unate,         ``clk_fwd``, for rise and fall
                                     sample clock
``if_*``                             setup_rising,           Setup and hold at the sample clock's pin, the
                                     hold_rising,            worst over the registers that each input reaches
                                     sample clock
``s_axil_*`` inputs                  setup_rising,           Setup and hold at the ``clk_ctrl`` pin
                                     hold_rising,
                                     ``clk_ctrl``
``s_axil_*`` outputs, ``irq``        rising_edge,            Delay from the rising edge at the ``clk_ctrl``
                                     ``clk_ctrl``            pin
``clk_a``, ``clk_b``, ``clk_ctrl``   min_clock_tree_path,    Earliest and latest arrival at any register the
                                     max_clock_tree_path     clock reaches in the mode, the clock switch's
                                                             own flops included
===================================  ======================  ================================================

A chip-level timer carries the sample clock through the ``clk_fwd`` arc to the east neighbor, so the neighbor's
registers see the block's insertion delay. A combinational generated clock on the block's ``clk_fwd`` pin, with the
sample clock pin as its source, gives the same latency.

5.3 East interface
------------------

``clk_fwd`` and every ``vid_*`` output count from the same edge of the sample clock, so a ``vid_*`` output changes
after ``clk_fwd`` by the difference of their two arcs. The table below gives these figures for the cellular mode of
run 014, the signed-off layout, from flat timing of its database and SPEF with 20 fF on each pin. The check of
section 5.5 found the views within 0.6 ps of that timing on the pins it compares. The general mode differs by 13 ps at
most in the first two columns and by 1 ps in the last.

========  ================  ==============  ================================
Corner    ``clk_fwd`` (ns)  ``vid_*`` (ns)  ``vid_*`` after ``clk_fwd`` (ns)
========  ================  ==============  ================================
slow      2.202             3.715 to 4.469  1.513 to 2.267
typical   1.456             2.404 to 2.872  0.948 to 1.416
fast      1.034             1.673 to 1.983  0.639 to 0.950
========  ================  ==============  ================================

The largest difference stays below the 4.438 ns (cellular) and 5.500 ns (general) that the budgets of section 2
allow, and the smallest stays above their 0.4 ns and 0.5 ns hold margins.

5.4 Limits of the views
-----------------------

The views leave out the items below, which the chip's timing must cover otherwise.

========================  ==============================================================================================
Item                      Treatment in the views
========================  ==============================================================================================
Early delays              Each arc holds the late arrival of its corner. The early arrival was up to 87 ps sooner at
                          the slow corner and 31 ps at the fast one in run 010. Nearly all of it lies in the clock
                          path that ``clk_fwd`` and ``vid_*`` share, so their difference changes by less than 1 ps.
On-chip variation         The block's own derates of 5% are left out. The chip's derate applies to each arc as a whole.
Input transition          The arcs assume an ideal edge at the clock and data pins and depend on the load only.
Test ports                ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` have no arcs. They are
                          static in both modes or serve shift, which is timed with ``shift.sdc``, the netlist and the
                          SPEF.
Resets                    ``rst_core_n`` and ``rst_ctrl_n`` have no arcs. They are asserted asynchronously and released
                          through the block's own synchronizers (section 3).
Unused host bits          ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]`` reach no register, and ``s_axil_bresp[0]``
                          and ``s_axil_rresp[0]`` are tied low, so they have no arcs.
Clock switching           A view holds one source. The switch-over and the crossings inside the block are covered by
                          the block's own constraints.
Supply pins               ``VDD`` and ``VSS`` appear as input pins without arcs.
========================  ==============================================================================================

5.5 Check of the views
----------------------

``make handoff`` checks every view with ``scripts/handoff/check_model.tcl`` and fails when a check fails. A view
passes when each ``vid_*``, ``if_*`` and ``clk_fwd`` pin and each AXI4-Lite handshake pin has its arcs from section 5.2,
no delay table holds a negative value, and the view agrees with flat timing of the routed database and its SPEF within
20 ps. The delays compared are ``clk_fwd``, ``vid_data[0]`` and ``vid_valid`` (rise and fall, 20 fF) and the setup and
hold of ``if_tdata[0]`` and ``if_tvalid``. For run 014 the largest difference over the six views is 0.6 ps.
