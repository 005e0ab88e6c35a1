.. ============================================================================
.. 018-spares-first-build.rst
.. First build of release 1.1 with spare cells
.. ============================================================================

============================================
Run 018: first build with spare cells
============================================

Run 018 built the frozen RTL with the first release 1.1 flow of commit 226b983 and the stage fix of its east hold
delays, on this machine (AMD EPYC, 15 cores) with 8 flow threads, from synthesis to GDS. The die was the fixed figure,
and ``flow/spares.tcl`` added the spare groups after scan stitching. ``signoff run signoff/mannar_dif.toml`` then ran
every check on the unfilled GDS, with the density rules off, into its own folder.

Spares and the first stop
=========================

The spare stage placed every group on its first try::

   SPARES 83 groups, 1487 cells, 22174 um2, 2.23% of the 993215 um2 of logic cells

The repair stage first stopped on ``ODB-0369 Attempt to connect iterm of dont_touch instance east_hold_1``, because
each east hold delay cell was marked ``dont_touch`` as soon as it was made and the next one could then not be joined
to it. The marks are now set once the chains are complete, and the stage was run again from the tree.

Stage figures
=============

``scripts/runs/stage_figures.py`` read these figures from the stage logs, against run 017's (release 1.0).

===========  ==========================  ==============  ==============
Stage        Figure                      Run 017         Run 018
===========  ==========================  ==============  ==============
1_synth      cells                       121,272         121,272
3_1_global   placement area (um2)        1,331,676.84    1,331,676.84
3_3_spares   spare groups, cells         none            83, 1,487
3_4_place    legalized HPWL (um)         2,609,372.0     2,625,223.0
4_1_cts      legalized HPWL (um)         2,765,279.3     2,785,988.5
4_2_repair   hold buffers                699             722
5_1_grt      hold buffers                3,707           3,728
5_2_antenna  diodes                      64              60
5_3_route    vias, violations            490,604, 0      496,153, 0
===========  ==========================  ==============  ==============

Sign-off
========

Every check passed but the record check, whose figures moved beyond 2% of release 1.0's::

   fail cell_area_um2: 1.1368e+06, recorded as 1.1144e+06 (within 2.23e+04)
   fail power_mw: 43.718, recorded as 42.265 (within 0.845)
   fail setup_slack_ns: 0.2352, recorded as 0.48357 (within 0.163)
   SIGNOFF FAIL mannar_dif (not signed off): 29 passed; failed: record

The worst setup path moved to the trace store, from ``u_trace.point_bank`` to ``u_trace.write_low[31]``, at +0.235 ns
in the cellular mode at the slow corner. The structure, equivalence and crossing checks took the spares without an
entry. The east outputs kept all three delay cells each: the worst of them held +0.193 ns in the general mode at the
fast corner, against +0.032 ns in release 1.0.

=================================  ===================  ===================
Figure                             Run 017              Run 018
=================================  ===================  ===================
setup, cellular / general / shift  +0.484 / +0.870 /    +0.235 / +1.782 /
(slow)                             +2.060 ns            +1.989 ns
hold, cellular / general / shift   +0.113 / +0.032 /    +0.116 / +0.116 /
(fast)                             +0.071 ns            +0.092 ns
insertion from clk_a / clk_b       2.254 / 2.268 ns     2.253 / 2.264 ns
skew at core sinks                 0.487 ns (7,295)     0.476 ns (7,455)
shortest phase, slow               4.006 ns             4.010 ns
=================================  ===================  ===================

The shortest phase was still 4.010 ns, 59 ps of distortion against the 40 ps budget, which led to the tree changes of
run 019. The run did not fill the GDS, did not run the density rules or the extra DRC rules, and wrote no hand-off.
