.. ============================================================================
.. 041-branch-sizing.rst
.. Inverter sizes behind the clock gates, on copies of run 038
.. ============================================================================

=============================================
Run 041: the inverter beside each clock gate
=============================================

Run 038 signed off release 1.4 with 42.8 ps of clock distortion at the slow corner from ``clk_a``, against the 40 ps
budget. Each ``sg13g2_slgcp_1`` added 32.3 to 38.9 ps by itself (34.6 ps on average over 411 gates), the tree ahead
of the worst gate 4.2 ps and its branch 1.6 ps. Run 041 resized the inverters behind every gate on copies of run 038's
routed database (``6_final.odb``) and measured them with ``scripts/clock/distortion.tcl``, ``pulse.tcl`` and
``insertion.tcl`` on the flow's extraction of the same layout (``6_final.spef``), and with the sign-off's per-corner
extraction where stated. Each inverter kept its origin, the wires kept their parasitics, and nothing was legalized
or routed again, so only pin capacitance and drive changed.

Results
=======

"First" is the inverter beside the gate, "second" the inverters among its registers. Distortion is the worst over
the core sinks at the slow, typical and fast corners. The latest insertion is that of the gated sinks.

===================================  ==================  ==================  ================  =====================  =======
Rule                                 clk_a (ps)          clk_b (ps)          Latest / skew     Phase (ns)             Power
===================================  ==================  ==================  ================  =====================  =======
run 038: first inv_4, second inv_8   42.8 / 34.6 / 19.2  36.9 / 30.7 / 17.2  2.267 / 0.505     4.026 / 4.034 / 4.050  41.289
first inv_2                          26.0 / 23.6 / 12.2  30.7 / 27.5 / 13.6  2.381 / 0.619     4.043 / 4.045 / 4.057  41.233
first inv_1                          91.7 / 79.5 / 41.8  97.5 / 83.4 / 43.8  2.659 / 0.897     3.977 / n/a / n/a      41.224
first inv_8                          61.1 / 50.4 / 28.1  55.2 / 46.5 / 26.1  2.261 / 0.498     4.008 / 4.019 / 4.041  41.399
second inv_16                        36.8 / 27.6 / 15.3  30.9 / 23.7 / 13.3  2.262 / 0.500     4.032 / 4.041 / 4.054  41.717
second inv_4                         50.8 / 43.0 / 23.3  44.9 / 39.1 / 21.3  2.342 / 0.579     4.018 / 4.026 / 4.046  41.065
first inv_2, inv_4 above 0.120 pF    26.0 / 22.6 / 12.2  23.6 / 18.7 / 10.2  2.267 / 0.505     4.043 / 4.046 / 4.057  41.234
===================================  ==================  ==================  ================  =====================  =======

Power is the sign-off's figure over the sweep window in mW. With the sign-off's slow extraction, which scales the
capacitance by 1.12, run 038 read 45.1 ps and the last rule 28.0 ps (clk_a) and 23.1 ps (clk_b).

Cause
=====

The gate's own distortion grows with its load: 27.3, 29.8, 34.6 and 44.4 ps on average behind an ``sg13g2_inv_1``,
``inv_2``, ``inv_4`` and ``inv_8``. In the Liberty tables its rise less fall is 17 ps at 1 fF and 32 ps at 23 fF, and
an ``inv_2`` halves the gate's load (6.8 against 12.1 fF on average). A weaker first inverter also rises slowly, which
delays the gate's early falling edge: the branch gave -19 ps on average with an ``inv_2`` against -1.2 ps with an
``inv_4``. Three branches with estimated loads of 143 to 190 fF overshot to -61 ps behind an ``inv_2``, and one of
them (``u_video.g_stage_a[3]``) arrived 0.13 ns late, which is why an ``inv_2`` on every gate broke the skew limit.
The tree builder's load estimate follows the extracted load closely (r = 0.97), and on this layout the threshold must
lie between 106 and 143 fF of estimate. The flow now takes 0.120 pF (408 gates get an ``inv_2``, 3 keep an
``inv_4``).

Costs of the rule on this layout: the gated sinks arrive 36 ps later on average (up to 81 ps), the latest sink is
unchanged, and the next latest, on an ``inv_2`` branch, is 11 ps behind it. The worst branch slew is 308 ps. Worst
setup (cellular, slow) read 0.364 ns against 0.373 ns, and worst hold 0.075 ns (shift, fast) against 0.073 ns, port
endpoints left out.

Not run
=======

No tree was rebuilt, legalized, routed or extracted, and the sign-off command ran on none of the copies, so DRC, the
east hold, the fill bound and the port budgets were not checked. The rule's figures on a layout built with it come
from the next routed run.
