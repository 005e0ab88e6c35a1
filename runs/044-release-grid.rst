.. ============================================================================
.. 044-release-grid.rst
.. Second release run with release 1.3's pin nets, grid miss
.. ============================================================================

==================================================
Run 044: release run failed on supply connections
==================================================

Run 044 was the second release run of the pin nets and the new clock-gate branch, at commit 254dad2, from a clean
checkout with an empty build folder, with ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record``, on an AMD EPYC with
15 cores. The flow ran to the final layout in about 37 minutes. Detailed routing laid the recorded pin-net wiring again
after its antenna round (25 diodes) and ended with 0 violations, and the ECO stage found no round needed. The sign-off
failed two checks of 29::

   FAIL  grid         6 of 7 items passed, 131 s
           fail pins: 54 supply pins are on no net of their kind (global_connect ties cells that were added late):
           output18906/VDD, output18906/VSS, output18905/VDD, output18905/VSS, output18904/VDD and 49 more
   ERROR ir           0 of 1 items passed, 602 s
   SIGNOFF FAIL mannar_dif (not signed off): 27 passed; failed: grid, ir

The 54 pins belong to the 27 ``vid_*`` output buffers. The repair stage had cleared their dont_touch mark to put the
east hold delays ahead of them and then set it again, and the fill stage's ``global_connect`` passes over dont_touch
cells. Port cells are no longer marked dont_touch at all, so the marks were taken out (commit 31bfc06), and the
release run was made again (run 045).

The other checks passed. The layout's figures, which are not those of the release, are given in this table for
comparison with run 045.

==========================================  =============================================
Figure                                      Run 044
==========================================  =============================================
power over the sweep window                 41.03 mW
setup, slow (cellular / general / shift)    +0.314 / +0.733 / +2.167 ns
hold, fast (every mode)                     +0.046 ns, at ``u_fir.u_hist0``'s data input
distortion, slow (clk_a / clk_b)            27.5 / 24.3 ps (flow extraction)
insertion and skew                          2.305 ns, 0.573 ns (flow extraction)
LEF antenna bounds (scratch abstract)       not measured on this layout
==========================================  =============================================
