.. ============================================================================
.. 011-transition-limit.rst
.. Third sign-off run, with the flow's transition limit
.. ============================================================================

=====================================================
Run 011: third sign-off run, transition limit
=====================================================

Run 010 missed setup, one SRAM output's capacitance and 26 clock-tree nets. Each was traced to the flow, and the
frozen RTL (commit ee94a32) went through the whole flow of commit e6f6626 again, from synthesis to GDS. Then
``signoff run signoff/mannar_dif.toml --record`` ran every check with an empty pending list.

Causes and fixes
================

The setup miss of run 010 ran from ``u_fir.tap_bypass`` through ``_146412_``, an ``sg13g2_nor2_1`` in lane 0's
channel whose loads lie north of ``u_coef``. Its net passes round the macro, so sign-off read 141 fF and 1.79 ns of
slew on it, and a delay of 1.40 ns. The kit allows 2.5 ns of slew, so no repair had touched it, and the 12% that
sign-off adds to the extraction grew to 0.42 ns along the path::

   1.7917    1.3980    4.9668 ^ _146412_/Y (sg13g2_nor2_1)          sign-off, run 010
   1.616     1.266     4.694 ^ _146412_/Y (sg13g2_nor2_1)           flow extraction, same layout

The flow now repairs to a transition limit of 1.0 ns (``sdc/flow.sdc``). The same detour gave lane 1's coefficient
read data (``A_DOUT[25]``) 68 fF in the flow's own extraction and 76 fF at sign-off, so every SRAM output whose loads
lie beyond the macro's far edge now gets a buffer at its pin during placement (16 outputs, all on ``u_coef``).

Hold after detailed routing was 0.008 ns (slow) and 0.005 ns (fast) in run 010, at three data inputs of the two-port
SRAMs, which global routes had shown at 0.12 ns. That started the ECO whose reroute opened the clock nets. Hold is now
repaired at global route with 0.20 ns.

========================================  =============  =============
Routed design, flow extraction            Run 010        Run 011
========================================  =============  =============
setup, slow / fast (ns)                   0.319 / 2.710  0.715 / 2.559
hold, slow / fast (ns)                    0.008 / 0.005  0.150 / 0.072
ECO                                       one round      not needed
cells (without fill)                      68,887         73,028
utilization                               56.1%          58.4%
========================================  =============  =============

Sign-off
========

::

   FAIL  electrical   22 of 28 items passed
        fail slew/cellular/slow_1p08V_125C: 4 pins over; worst u_fir.u_coef.u_macro/A_DIN[2] 0.8167 ns
        (at most 0.5952), u_fir.u_coef.u_macro/A_DIN[4] 0.645 ns (at most 0.5952)

Every other check passed, among them slack (setup +0.503 ns, hold +0.043 ns, both at their worst mode and corner),
routing, LVS and parasitics, which had failed in runs 009 and 010.

=========================  ==============================  ==============================
Check                      Run 010                         Run 011
=========================  ==============================  ==============================
setup                      -0.109 ns, 2 endpoints          +0.503 ns
hold, every mode           met                             +0.043 ns
electrical                 one SRAM output at 76 fF (64)   4 SRAM inputs over 0.595 ns
routing, LVS, parasitics   26 clock nets open              pass
everything else            pass                            pass
=========================  ==============================  ==============================

The four slew misses are the mirror of the capacitance miss. The host's coefficient write data and address come from
registers north of ``u_coef`` and reach its pins on the south edge round the macro, with 168 fF on a ``sg13g2_buf_2``.
The placement step of run 012 therefore buffers SRAM inputs whose driver lies beyond the far edge too (33 inputs of
``u_coef``).

Own checks on this layout: insertion 2.233 / 2.256 ns (within 0.022 ns), skew 0.476 ns, shortest core-clock phase
4.006 ns at the slow corner, eight chains shift, five port groups clean after reset.

ECO stage
=========

The ECO was not needed here, but two trials on run 010's routed database looked for a way to route one without
opening the clock tree. With the tree's non-default rule taken off before the incremental route, all 37 of its nets
were still rewritten and three were left open (``signoff run --only routing``). With every wire destroyed after the
repair, so that the detailed router routes the whole design from its guides, the round ended with no violations and
setup 0.545 / hold 0.252 ns (slow), at the cost of three further full routes for antennas (about 50 minutes in all).
``signoff run --only routing`` passed on that database, with no open net. The ECO stage now routes so.
