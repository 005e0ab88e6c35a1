.. ============================================================================
.. 009-first-signoff.rst
.. First full sign-off run of the routed design
.. ============================================================================

=========================================
Run 009: first full sign-off run
=========================================

The frozen RTL (commit ee94a32) went through the whole flow in ``build/flow``: synthesis, scan, floorplan, placement,
the hand-built tree, repair, global route, antennas, detailed route, the ECO stage, fill and GDS. Then
``signoff run signoff/mannar_dif.toml --record`` ran every check once, in about 13 minutes::

   SIGNOFF FAIL mannar_dif (not signed off): 25 passed; failed: routing, lvs, parasitics, slack;
   not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim (every run on the synthesized and the final netlist, from
three random starts and from all ones), size, equiv, rtl, structure, crossings, placement, macros, grid, antenna,
power (42.05 mW on the workload run), ir (0.03%, 0.37 mV, fed over every TopMetal1 strap), drc (without the kit's extra
rules, as a release of this size), corners, electrical, clocks, sdc, constrained, exceptions and goals.

What failed
===========

From the run's own lines::

   fail opens: 28 of 69065 signal nets open: clk_htree_1803_net (clk_region_l6_1729/A on Metal1 at 2299.410 561.520 um
        does not reach clk_region_l6_1701/A), ...
   fail rules/Min_Area/Metal2: 19 ...   rules/Min_Area/Metal3: 16 ...   rules/Min_Area/Metal4: 2
   fail setup/cellular/slow_1p08V_125C: -0.029029 ns, u_fir.tap_bypass to u_fir.g_lane[0].u_lane.product_sum[53]
   fail output_hold/general/fast_1p32V_m40C: -0.006232 ns, u_output.vid_rate[6] to vid_rate[6]

The 28 open nets are trunk and H-tree nets of the core clock, the only nets with a non-default rule. The database
before the ECO routed them cleanly (router check, LVS and parasitics passed on the same layout before the ECO, runs
``signoff_full1`` and ``signoff_noeco`` of this session), so the ECO's incremental detailed route broke them while it
placed 131 hold buffers. The same nets account for the LVS opens and for the partial parasitics. The setup miss is at
two endpoints of the FIR's bypass select. The ECO used a setup margin of 0.05 ns, while sign-off scales the nominal
extraction by 1.12 at the slow corner, which costs about 0.19 ns on the worst paths. The output-hold miss is at two
east outputs in the general mode at the fast corner, whose hold delays were sized in the cellular mode.

Before the ECO, the same layout missed hold by 0.056 ns (22 SRAM address and data inputs) and setup by 0.048 ns (four
endpoints), with the rest as above but clean routing.

Own checks on the final database and netlist
============================================

=====================================  ======================================================  =========
Check                                  Result                                                  Limit
=====================================  ======================================================  =========
insertion clk_a / clk_b, slow          2.115 / 2.123 ns, within 0.008 ns                       2.7, 0.3
skew over 7,295 core sinks             0.476 ns                                                0.6
shortest phase slow / typ / fast       4.008 / 4.033 / 4.042 ns (sinks), 4.041 at clk_fwd      4.0
scan shift, eight chains               8 passed (1,039 to 1,040 core flops, 181 control)       all
four-state outputs after reset         5 passed                                                all
=====================================  ======================================================  =========

The clock-switch test on the final netlist is the bench's ``test=switch`` run inside the gatesim check, which passed
on ``layout/final.v`` written by the sign-off command from ``build/flow/results/6_final.odb``.

Next
====

Keep the clock trunk and H-tree out of the ECO's reroute, or repair hold before routing with a margin that covers the
RC scaling so that the ECO has nothing left to do; raise the ECO's setup margin to about 0.2 ns; size the east hold
delays in both functional modes.
