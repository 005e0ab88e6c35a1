.. ============================================================================
.. 050-release.rst
.. Release 1.6 with the power window of the sweep
.. ============================================================================

=====================
Run 050: release 1.6
=====================

Run 050 is the release run of release 1.6, commit 61119ee. It was made in a clean checkout inside the project folder,
with an empty build folder, on 8 flow threads, on an AMD EPYC with 15 cores, with these two commands one after the
other::

   make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record      04:36 to 05:48
   make handoff                                           05:48 to 05:54

Both ended with status 0. The sign-off gave SIGNOFF PASS::

   SIGNOFF PASS mannar_dif: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   note: activity is counted from 116190 to 184690 ns of the run's 694860

Cause
=====

Release 1.5 (run 048) measured its power over 116,300 to 184,800 ns. The continuous integration of the commit after it
ran ``make power-window`` for the first time on release 1.5's RTL, and the check refused that window::

   sweep: 2048 west beats, 2048 east beats, run 694859.692 ns
     west_first_ns          116562.274
     irq_rise_ns            184329.400
   FAIL power window: from_ns 116300 starts 37.7 ns after the first west beat less 300 ns

The sweep of the workload run starts 114 ns earlier with release 1.5's RTL and testbench than with those for which the
window was set (first west beat at 116,676 ns, interrupt at 184,443 ns), and the window's start then kept only 262 ns
of the 300 ns margin ahead of the first west beat. The same check had taken over 20 minutes to compile the testbench
with Verilator at ``-O1``, because the testbench's initial processes come out as one 15 MB file of coroutines.

Fix
===

Commit 61119ee moves the window to 116,190 to 184,690 ns, 372 ns before the first west beat and 361 ns after the
interrupt, close to the 376 ns and 357 ns that the window had first, and the specification's section 14.5 gives the
new times. ``sweep_window.py`` compiles a file over 4 MB that holds only initial processes without optimization, as a
slow class. Its build then takes about one minute and the workload run 5 s. The bad input ``cut_tail`` of ``make
power-window-fault`` got the new start, so that it fails on its tail alone. ``.ci/run`` in a clean clone of that
commit with an empty ``HOME`` passed every step in 19 minutes 50 seconds::

   PASS power window: 116190 to 184690 ns covers the sweep 116562.274 to 184329.400 ns with 300 ns
   PASS power-window-fault: cut_tail refused
   PASS power-window-fault: whole_run refused

The commit also holds the rewritten bad input of ``make reset-check-fault`` (commit 84fbef7), which did not apply at
release 1.5's commit. Neither the RTL nor the flow changed since release 1.5.

Results
=======

The flow needed no ECO round and gave the stage figures of run 048. ``make layer-check RELEASE=1.5`` compared every
layer of the GDS with release 1.5's record::

   42 passed, 0 failed
   BASE CHECK PASSED: release 1.5, 42 layers, metal and fill included, unchanged

Release 1.6 is therefore release 1.5's mask set, and its figures are those of run 048 apart from the power, which the
new window changes in its fourth decimal. They are given in this table.

=========================================  ==============================  ==============================
Figure                                     Release 1.6 (run 050)           Release 1.5 (run 048)
=========================================  ==============================  ==============================
setup, cellular / general / shift, slow    +0.443 / +0.483 / +2.093 ns     the same
hold, cellular / general / shift, fast     +0.110 / +0.110 / +0.073 ns     the same
power over the sweep window, typical       41.7012 mW                      41.7014 mW
cell area                                  1,135,196 um2                   the same
insertion, clk_a / clk_b                   2.320 / 2.323 ns                the same
skew                                       0.562 ns                        the same
phase, slow / typ / fast                   4.038 / 4.045 / 4.056 ns        the same
setup with the fill grounded, cel. / gen.  +0.220 / +0.225 ns              the same
east window, smallest margin               0.345 ns                        the same
clock-switch test                          21,909 cycles, 4.069 ns         the same
mutants, all / control                     29 of 30 / 16 of 20             the same
=========================================  ==============================  ==============================

Every project check after the sign-off passed, and the hand-off wrote and checked every view, the LEF's 202 pins
against release 1.3's record and its antenna bounds included. ``make release-record`` and ``make layer-record`` wrote
``doc/releases/1.6.digests`` and ``doc/releases/1.6.layers`` from the run's GDS, and ``make switch-report
SWITCH_RUN=050`` the clock-switch results.

After the run, ``make host-port-faults`` ran at the release commit: each of the 13 hand-made faults of the slave's
settle term failed the bench (36 minutes on 4 threads)::

   PASS host-port-faults: 13_late_term fails the bench

The mutant draw left the survivors of run 048: mutant 3 (a measured-flag slice clocked on the inverted clock), 90
(``cp_log_ready``), 100 (row 58 of the third bank), 103 (``valid1`` without reset) and 110 (``sweep_opening``). The
testbench after the release catches 100 and 110 (run 049). The kit's extra rules
(``signoff run signoff/mannar_dif_extra.toml --only drc -j 4`` with its own ``--out``) passed on run 050's GDS in 42
minutes::

   PASS  drc          3 of 3 items passed, 2508 s

They had not finished for release 1.5. The density rules were not run again, since every layer equals release 1.5's,
whose GDS left only the chip's TM2.c open.
