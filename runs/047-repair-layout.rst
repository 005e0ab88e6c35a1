.. ============================================================================
.. 047-repair-layout.rst
.. Layouts of the RTL repairs and three fixes of the flow
.. ============================================================================

======================================================
Run 047: layouts of the RTL repairs, three flow fixes
======================================================

Run 047 built the layout of the RTL repairs in a separate checkout, from commit 1be97c3 (the repairs, the core side's
wait after a core reset and the third result bank), with ``make signoff FLOW_THREADS=8``. Each fix below restarted
the flow from the stage that it changed, and the sign-off ran three times. The testbench of those commits still
expected the old edges of the core reset's SLVERR window, so ``bench`` and ``gatesim`` failed in every sign-off, and
coverage and mutants with them. The flow figures and every other check are those of the layout.

ECO rounds that gained nothing
------------------------------

The routed layout met setup (+0.674 ns) and hold (+0.100 ns) with margin, but the flow's electrical check counted two
capacitance figures inside its 20% margin, none over the library's limits, so the ECO stage ran a round. After each
round and its full reroute the count was two again, on other nets::

   ECO 5_3_route: 2 capacitance violations at the flow's margins
   ECO cells: 3 added, 14 resized, 0 moved, 0 removed
   ECO 5_4_eco: 2 capacitance violations at the flow's margins

Each round costs about 30 minutes. The second round was stopped, and ``flow/eco.tcl`` now repeats a round only when it
raised a slack that was below its margin or lowered the electrical count (commit 703933e).

An SRAM output over its capacitance
-----------------------------------

The first sign-off (the layout after one ECO round) failed ``electrical``::

   fail capacitance/cellular/slow_1p08V_125C: 1 pins over; worst u_trace.u_trace_o0.u_macro/A_DOUT[15] 70.28 fF (at most 64)

The net runs from the SRAM pin to one register 244 um away. Global routes read 20 fF on it, so the repair on global
routes never saw it, and the ECO round's repair, which times on global routes after ``global_route
-start_incremental``, missed it too. The global-route stage now buffers every SRAM output whose farthest load is over
150 um from the pin, with ``sg13g2_buf_2`` beside the pin (45 outputs), and legalizes them before pin access and the
global route (commits 2322f75 and b9ba925; the first placed them after the global route, and the session stopped
with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``). The second sign-off passed ``electrical`` with 28
of 28 items, and no ECO round was needed.

A clock pin over its slew
-------------------------

The second sign-off failed ``clocks``::

   fail slew/cellular/typ_1p20V_25C: 158.87 ps (at most 150), u_detect.g_update[1].slice[0]$_DFF_PN0_/CLK; 2 of 8863 pins over

The branch ``clk_gated_450`` (``sg13g2_inv_8``) drives eight registers over 658 um (half perimeter) and 0.16 pF of
wire. Timed at the typical corner on the layout's own parasitics, only three branches exceeded 130 ps, each with an
``inv_8``, and ``sg13g2_inv_16`` takes the two worst from 158.9 and 143.8 ps to 111.8 and 97.2 ps. The global-route
stage now gives ``sg13g2_inv_16`` to every ``inv_8`` branch over 500 um (ten branches, commit 4d53c50).

The three sign-offs of run 047 gave these figures (sign-off timing, worst over the corners).

=========================================  ====================  ====================  ====================
Figure                                     First sign-off        Second sign-off       Third sign-off
=========================================  ====================  ====================  ====================
commit of the flow                         703933e               b9ba925               4d53c50
ECO rounds                                 1                     0                     0
setup slack, cellular                      +0.378 ns             +0.236 ns             +0.443 ns
hold slack                                 +0.069 ns             +0.073 ns             +0.073 ns
power over the sweep window                41.664 mW             41.652 mW             41.701 mW
``electrical``                             1 pin over            28 of 28              28 of 28
``clocks``                                 24 of 24              158.87 ps, 2 pins     24 of 24
=========================================  ====================  ====================  ====================

In the third sign-off every check of the layout passed. ``bench``, ``gatesim``, ``coverage`` and ``mutants`` failed
on the testbench of the repairs' commits, whose reset-window edges were corrected afterwards, and ``record`` on the
figures that the third bank moved beyond 2% of release 1.4's (cell area 1,135,200 against 1,035,500 um2).

Nothing of this run is in a release. The release run (048) built the last commit from a clean checkout.
