.. ============================================================================
.. 051-release.rst
.. Release 1.7 with corrected documents and run 049's testbench
.. ============================================================================

=====================
Run 051: release 1.7
=====================

Run 051 is the release run of release 1.7, commit 484f417. It was made in a clean checkout inside the project folder,
with an empty build folder, on 8 flow threads, on an AMD EPYC with 15 cores, with these two commands one after the
other::

   make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record      08:19 to 09:12
   make handoff                                           09:12 to 09:18

Both ended with status 0. The sign-off gave SIGNOFF PASS::

   SIGNOFF PASS mannar_dif: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   note: activity is counted from 116190 to 184690 ns of the run's 694860

Content
=======

Release 1.7 holds release 1.6's RTL, constraints and flow. Its commit adds the testbench of run 049, whose rule test
"RESULT in all three result banks" reuses every result bank, and corrects three passages of the documents that did
not describe the design:

* A ``CLEAR`` written during the clearing pass sets the pass's pending flag, which the running pass takes at once, so
  it adds no pass. Only a ``CLEAR`` taken in the pass's last cycle starts a new one (specification section 6.4,
  interface description section 6).
* An access in flight at a core reset ends with its own answer when the control side takes that answer before it sees
  the reset, and with SLVERR otherwise (specification section 3.1, integration notes section 5.2).
* The core-reset column of the switch table, and the ``CLK_SEL`` rows of the table of meeting requests, hold while the
  control side sees the core reset, from the third ``clk_ctrl`` edge after the fall. A ``CLK_SEL`` write decoded
  before that edge is answered with SLVERR (interface description sections 4.2 and 6, integration notes section 5.2).

Results
=======

The flow needed no ECO round and gave the stage figures of run 050. ``make layer-check RELEASE=1.6`` compared every
layer of the GDS with release 1.6's record::

   42 passed, 0 failed
   BASE CHECK PASSED: release 1.6, 42 layers, metal and fill included, unchanged

Release 1.7 is therefore release 1.6's mask set, which is release 1.5's. The testbench of run 049 raises the mutant
figure of the control units from 16 to 18 of 20. The other figures are those of run 050, as this table gives.

=========================================  ==============================  ==============================
Figure                                     Release 1.7 (run 051)           Release 1.6 (run 050)
=========================================  ==============================  ==============================
setup, cellular / general / shift, slow    +0.443 / +0.483 / +2.093 ns     the same
hold, cellular / general / shift, fast     +0.110 / +0.110 / +0.073 ns     the same
power over the sweep window, typical       41.7012 mW                      the same
cell area                                  1,135,196 um2                   the same
insertion, clk_a / clk_b                   2.320 / 2.323 ns                the same
skew                                       0.562 ns                        the same
phase, slow / typ / fast                   4.038 / 4.045 / 4.056 ns        the same
setup with the fill grounded, cel. / gen.  +0.220 / +0.225 ns              the same
east window, smallest margin               0.345 ns                        the same
east-output hold, cellular / general       +0.308 / +0.208 ns              the same
clock-switch test                          21,909 cycles, 4.069 ns         the same
coverage, lines / branches                 99.12% / 98.62%                 the same
mutants, all / control                     29 of 30 / 18 of 20             29 of 30 / 16 of 20
=========================================  ==============================  ==============================

The sign-off's draw left mutant 3 among all units, and mutants 90 and 103 among the control units::

   note: survivor 3 (all): rtl/clock_gate.sv:13: u_cpower.g_bank[0].g_row[0].u_gate.clk inverted at pin CLK of u_cpower.g_measured[1].g_slice[0].u_gate.u_cell
   note: survivor 90 (control): rtl/trace_detect.sv:736: u_detect.stage[10] stuck at 0 in '~stage[10]', in the logic of u_detect.cp_log_ready
   note: survivor 103 (control): rtl/log_convert.sv:150: u_detect.u_log.valid1 is never reset

Run 049 gives the reason for mutant 3 and run 029 those for 90 and 103. Every project check after the sign-off passed,
and the hand-off wrote and checked every view, the LEF's 202 pins against release 1.3's record and its antenna bounds
included. ``make release-record`` and ``make layer-record`` wrote ``doc/releases/1.7.digests`` and
``doc/releases/1.7.layers`` from the run's GDS, and ``make switch-report SWITCH_RUN=051`` the clock-switch results.

``make host-port-faults`` ran at the release commit alongside the run, in a clean checkout of its own, and each of the
13 hand-made faults of the slave's settle term failed the bench (27 minutes on 4 threads)::

   PASS host-port-faults: 13_late_term fails the bench

``.ci/run`` in a clean clone of commit 4d36f89, which adds this record and the release's documents, with an empty
``HOME`` passed every step in 17 minutes 49 seconds.

Not run
=======

The density rules and the kit's extra rules were not run again, because every layer equals release 1.6's. The extra
rules passed on release 1.6's GDS, and the density rules left only the chip's TM2.c open on release 1.5's, whose layers
are the same. No test was added for the corrected
passages of the documents, which describe what the RTL of release 1.5 on already does.
