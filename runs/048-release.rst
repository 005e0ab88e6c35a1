.. ============================================================================
.. 048-release.rst
.. Release 1.5 with the RTL repairs
.. ============================================================================

=====================
Run 048: release 1.5
=====================

Run 048 is the release run of release 1.5, commit 181e77a. It was made in a clean checkout inside the project folder,
with an empty build folder, on 8 flow threads, on an AMD EPYC with 15 cores, with these two commands one after the
other::

   make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record      01:30 to about 02:45
   make handoff                                           to about 02:54

Both ended with status 0. The sign-off gave SIGNOFF PASS::

   SIGNOFF PASS mannar_dif: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow needed no ECO round, and its stage figures were those of run 047's third layout::

   ROUTE SRAM outputs buffered beside their pins: 45
   ROUTE clock branches over 500 um given sg13g2_inv_16: 10
   ECO not needed: the routed design meets setup, hold and the electrical limits with margin
   STAGE 4_2_repair   hold buffers 619
   STAGE 5_1_grt      hold buffers 176
   STAGE 5_2_antenna  diodes 97
   STAGE 5_3_route    vias 485050, violations 0

The sign-off's figures and the project's checks gave these results, beside release 1.4's (run 045).

=========================================  ==============================  ==============================
Figure                                     Release 1.5 (run 048)           Release 1.4 (run 045)
=========================================  ==============================  ==============================
setup, cellular / general / shift, slow    +0.443 / +0.483 / +2.093 ns     +0.386 / +0.771 / +2.168 ns
hold, cellular / general / shift, fast     +0.110 / +0.110 / +0.073 ns     +0.045 ns in every mode
power over the sweep window, typical       41.701 mW                       41.042 mW
cell area                                  1,135,196 um2                   1,035,503 um2
insertion, clk_a / clk_b                   2.320 / 2.323 ns                2.290 / 2.293 ns
skew                                       0.562 ns                        0.554 ns
phase, slow / typ / fast                   4.038 / 4.045 / 4.056 ns        4.043 / 4.048 / 4.057 ns
distortion, slow, clk_a / clk_b            30.9 / 35.2 ps                  26.4 / 25.0 ps
clock-pin slew, typical                    107.8 ps                        within 150 ps
setup with the fill grounded, cel. / gen.  +0.220 / +0.225 ns              +0.047 / +0.477 ns
east hold, general                         +0.208 ns                       +0.202 ns
static drop                                0.052%                          0.044%
scan chains                                7 of 1,194 to 1,195, 1 of 183   7 of 1,025, 1 of 183
coverage, lines / branches                 99.12% / 98.62%                 99.12% / 98.61%
mutants, all / control                     29 of 30 / 16 of 20             30 of 30 / 16 of 20
=========================================  ==============================  ==============================

The scan shift simulation passed 8 of 8 chains, the four-state check 5 of 5 port groups, and the hand-off checked
every view: the LEF's 202 pins equal release 1.3's record and are within its antenna bounds, the Liberty views of
each mode and corner passed their check, and the east window's smallest margin is 0.345 ns. The clock-switch test
took 21,909 cycles with 4.069 ns phases on the RTL and both netlists. Five mutants survived: three known ones
(``sweep_opening``, ``cp_log_ready`` and ``valid1`` without reset) and two in the third bank's logic, listed in
``signoff/pending``.

After the run, the kit's density rules on its GDS left only the chip's TM2.c open. The kit's extra rules were started
on the same GDS and had not finished when the release's documents landed, so they are not checked for release 1.5.
``make host-port-faults`` was not run. At the release commit, ``make reset-check-fault`` fails, because one of its
bad inputs no longer applied to the RTL; commit 84fbef7 rewrote it.
