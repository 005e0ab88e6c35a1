.. ============================================================================
.. 045-release.rst
.. Release 1.4 with release 1.3's pin nets
.. ============================================================================

=====================
Run 045: release 1.4
=====================

Run 045 is the release run of release 1.4, commit 31bfc06. It was made in a clean checkout inside the project folder,
with an empty build folder, on 8 flow threads, on an AMD EPYC with 15 cores, with these two commands one after the
other::

   make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record      06:13:54 to 07:15:18
   make handoff FLOW_THREADS=8                            to 07:21:01

Both ended with status 0. The sign-off gave SIGNOFF PASS::

   SIGNOFF PASS mannar_dif: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It replaces run 038 (commit e31abff), whose hand-off failed the antenna bounds. Against run 038 it keeps release 1.3's
pin nets (runs 040, 042 and 043) and puts an ``sg13g2_inv_2`` beside each clock gate (run 041).

Flow
====

The flow ran to the final layout in about 37 minutes. No ECO round was needed::

   PIN NETS 206 port cell sites and 212 pieces of fixed Metal1 and Metal2 wiring held
   PIN NETS 203 port cells placed as recorded for 198 ports
   PIN NETS 4 port cells given their recorded masters again: scan_in[0], scan_in[4], scan_in[5], scan_in[6]
   PIN NETS 198 pin nets wired as recorded          (before the first route, and again after 25 antenna diodes)
   ROUTE detailed routing violations: 0
   ECO not needed: the routed design meets setup, hold and the electrical limits with margin
   STAGE 4_2_repair   hold buffers 648
   STAGE 5_1_grt      hold buffers 67

Figures
=======

The figures are given in this table against run 038 and release 1.3 (run 030, and run 033 for the window).

==========================================  =========================  =========================  =========================
Figure                                      Run 045                    Run 038                    Release 1.3
==========================================  =========================  =========================  =========================
power over the sweep window, typical        41.04 mW                   41.29 mW                   63.42 mW
cell area, cells                            1,035,503 um2, 65,490      1,036,708 um2, 65,507      1,135,265 um2, 74,807
hold cells                                  946                        953                        4,554
setup, slow (cellular / general / shift)    +0.386 / +0.771 / +2.168   +0.373 / +0.643 / +2.071   +0.254 / +0.515 / +1.946
hold, fast (cellular / general / shift)     +0.045 / +0.045 / +0.045   +0.096 / +0.096 / +0.073   +0.116 / +0.116 / +0.093
setup with grounded fill (cell. / gen.)     +0.047 / +0.477 ns         +0.071 / +0.293 ns         +0.077 ns, cellular
insertion from clk_a / clk_b, slow          2.290 / 2.293 ns           2.267 / 2.276 ns           2.175 / 2.178 ns
skew                                        0.554 ns                   0.505 ns                   0.520 ns
shortest phase, slow / typ / fast           4.043 / 4.048 / 4.057 ns   4.026 / 4.034 / 4.050 ns   4.043 / 4.051 / 4.058 ns
distortion, slow (clk_a / clk_b)            26.4 / 25.0 ps             42.8 / 36.9 ps             26.3 / 32.9 ps
static drop, sweep window                   0.044%                     0.048%                     0.044%
LEF pins within antenna bounds              202 of 202                 51 of 202                  the record
east window, smallest margin                0.338 ns                   0.357 ns                   0.326 ns
coverage, lines / branches                  99.12% / 98.61%            99.12% / 98.61%            99.09% / 98.61%
mutants, core / control                     100% / 80%                 100% / 80%                 96.7% / 85%
==========================================  =========================  =========================  =========================

The hold cells by cause (``scripts/power/cell_classes.tcl`` on the final database) are gated capture 438, SRAM inputs
329, ungated capture 63, east output delay 81 and scan shift paths 35. The 64 delay cells that release 1.3's record puts
on input pins are port cells and are counted with the logic. The power is a zero-delay activity and leaves glitches
out.

The worst hold is +0.045 ns at ``u_fir.u_hist0``'s data input from ``u_fir.g_history_write_data[1]``, at the fast
corner in every mode. The flow read +0.065 ns there after routing, above its ECO trigger of 0.05 ns, so no round ran,
while run 038 took one round for an SRAM input's slew and gained hold with it. Hold, insertion and skew are within
their limits but have less margin than release 1.3's.

Own checks and hand-off
=======================

Every own check after the sign-off passed: insertion and skew, phases at every corner, branches by gate size, the
distortion script, the scan shift simulation (8 of 8 chains after the second stitch), the four-state check (5 of 5),
east-output hold (+0.202 ns, general) and the fill bound in both functional modes. ``make handoff`` wrote and checked
every view; the constraint read-back is within 0.9 ps of the sign-off on all 12 slacks, and the last check gave::

   LEF PINS 202 of 202 pins equal the record, 202 of 202 within the antenna bounds

Release records
===============

``make release-record RELEASE=1.4 RELEASE_RUN=045`` and ``make layer-record RELEASE=1.4 RELEASE_RUN=045`` wrote
``doc/releases/1.4.digests`` and ``doc/releases/1.4.layers`` from ``build/flow/results/6_final.gds``, replacing run
038's. ``make layer-check RELEASE=1.3`` found 23 of 42 layers changed against release 1.3. ``make picture``, ``make
switch-report SWITCH_RUN=045`` and the hand-off's east window wrote the layout pictures, ``doc/switch_test.rst`` and
``doc/east_window.rst.inc``. The density configuration, run once on the release GDS (``signoff run
signoff/mannar_dif_density.toml --only drc``), left only the chip's TM2.c open. The kit's extra rules
(``signoff run signoff/mannar_dif_extra.toml --only drc``) passed (3 of 3 items, 2584 s).
