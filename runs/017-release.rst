.. ============================================================================
.. 017-release.rst
.. Release run of mannar_dif 1.0
.. ============================================================================

==============================
Run 017: release 1.0
==============================

Release 1.0 is commit 946d944, tagged ``v1.0``. It was cloned into a fresh checkout inside the project's folder, with
an empty build folder, and built in full with the two commands below, one after the other, on 8 flow threads. The run
started at 20:41 UTC and ended at 21:51 UTC, 69 minutes in all.

::

   make signoff FLOW_THREADS=8
   make handoff FLOW_THREADS=8

=======================================  =====  =======
Step                                     Ended  Minutes
=======================================  =====  =======
synthesis to routed database and GDS     21:29  48
sign-off command                         21:41  12
own checks (insertion, phases, scan, X)  21:44  3
hand-off views and their checks          21:51  7
=======================================  =====  =======

Flow
====

The flow repeated run 014. The ECO stage found nothing to repair::

   ECO not needed: the routed design meets setup, hold and the electrical limits with margin
   ECO cellular WNS (ns) after 0 rounds: slow setup 0.723 -> 0.723 hold 0.334 -> 0.334, fast setup 2.648 -> 2.648 hold 0.134 -> 0.134; 0 cells added

Sign-off
========

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 137 s
   PASS  gatesim      24 of 24 items passed, 383 s
   PASS  ir           2 of 2 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 577 s
   PASS  lvs          13 of 13 items passed, 685 s
   PASS  drc          3 of 3 items passed, 704 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mannar_dif: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check compared the limits with the locked copy, the goal check held the die to at most 3,037,100 um2, and
the record check found the run's main figures within 2% of ``runs/signoff.csv`` (run 016's). Of the 125 figures in the
report, all but two equal run 014's.

========================================  ===========================  ===========================
Figure                                    Run 014                      Run 017
========================================  ===========================  ===========================
setup slack, worst (cellular, slow)       +0.484 ns                    +0.484 ns
hold slack, worst (general, fast)         +0.032 ns                    +0.032 ns
setup, cellular / general / shift (slow)  +0.484 / +0.870 / +2.060 ns  +0.484 / +0.870 / +2.060 ns
hold, cellular / general / shift (fast)   +0.113 / +0.032 / +0.071 ns  +0.113 / +0.032 / +0.071 ns
static drop                               0.038%                       0.038%
power, sustained sweep, typical           42.26 mW                     42.26 mW
standard-cell area (um2)                  1,114,385                    1,114,385
die area (um2)                            3,037,028                    3,037,028
wire length                               3.166 m                      3.166 m
exceptions                                19                           14
RTL simulation time                       47.9 s                       34.3 s
========================================  ===========================  ===========================

The exception count fell with the constraints' move to one source of case analysis (run 016), and the simulation time
with the switch test's new sequence. What the run did not check: the kit's extra DRC rules and metal density, and the
inside of the SRAMs, as in every earlier sign-off.

Own checks
==========

``make signoff`` ran the project's checks on the final database, its SPEF and netlist, and all passed::

   PASS insertion_clk_a: 2.254 ns, limit 2.700 ns
   PASS insertion_clk_b: 2.268 ns, limit 2.700 ns
   PASS insertion_match: clk_a and clk_b differ by 0.014 ns, limit 0.300 ns
   PASS skew_clk_a: 0.487 ns over 7295 core sinks, limit 0.600 ns
   PASS phase_slow_clk_a_sinks: 4.006 ns, limit 4.000 ns
   PASS chain 7: 181 flops in the chain file, traced 181, 213 bits out unchanged after 181 cycles
   8 passed, 0 failed
   PASS clk_fwd: no X or Z, 236 rising edges
   5 passed, 0 failed

The switch output took 0.663 / 0.677 ns against the plan's 0.65 ns budget, as in run 014. ``doc/switch_test.rst`` is
generated from this run's bench, gate-simulation and phase logs.

Hand-off
========

``make handoff`` wrote the hand-off views and checked each::

   SPEF slow  73004 nets,    528.930 pF,   11234624.6 ohm, capacitance x 1.12000
   LEF CHECK PASSED: build/handoff/mannar_dif.lef
   MODEL CHECK PASSED: mannar_dif_general_fast
   PASS sdc_general_fast_hold: hand-off 0.0322 ns, sign-off 0.0322 ns, +0.0 ps (tolerance 5 ps)
   PASS sdc_shift_slow_hold: hand-off 0.2547 ns, sign-off 0.2551 ns, -0.4 ps (tolerance 5 ps)
   12 passed, 0 failed
   PASS east-window: 6 views, every window in budget

All six model checks passed, and the 12 read-back slacks of the stand-alone constraints lie within 0.4 ps of the
sign-off's. The six Liberty views, the three constraint files and the LEF are byte for byte those that ``make handoff``
wrote from run 014's database, and the east window table equals ``doc/east_window.rst.inc``.
