.. ============================================================================
.. 023-base-rebuild.rst
.. Release 1.1 rebuilt as the start of release 1.2's ECO
.. ============================================================================

===================================
Run 023: release 1.1 rebuilt
===================================

Release 1.2 is a metal-only ECO on release 1.1's masks, so release 1.1 was first rebuilt from a clean checkout of its
commit d84d57f inside the project's folder, with an empty build folder, on 8 flow threads. The run built the final GDS
and the stage figures, not the sign-off, from 05:27:48 to 06:20:17 UTC (52 minutes) while other work shared the
machine::

   make build/flow/results/6_final.gds FLOW_THREADS=8
   make stage-figures

Machine
=======

The run's machine is an AMD EPYC with 15 cores, the same kind as the machine of run 020. Equal results therefore show
that the build repeats on one kind of machine, and say nothing about another kind: the placement order fix of run 019
is not confirmed across machines by this run.

Base layers and masks
=====================

``make base-check RELEASE=1.1`` on the rebuilt GDS passed: every one of the 23 layers below Metal1 has release 1.1's
digest::

   23 passed, 0 failed
   BASE CHECK PASSED: release 1.1, 23 layers below Metal1 unchanged

``scripts/release/mask_diff.py`` compared all 42 layers of the rebuilt GDS with run 020's GDS and found every one
unchanged, metal, vias and fill included (texts are not compared). The final DEF and netlist are byte for byte those
of run 020. The GDS files differ as files (12,063,350 of 125,158,844 bytes), which the digests do not see, since they
are blind to time stamps and to the order of shapes and cells.

Stage figures
=============

``make stage-figures`` printed the figures of run 020, stage by stage.

===========  ==========================  ==================  ==================
Stage        Figure                      Run 020             Run 023
===========  ==========================  ==================  ==================
1_synth      cells                       121,272             121,272
3_1_global   placement area (um2)        1,331,676.84        1,331,676.84
3_3_spares   spare groups, cells         83, 1,487           83, 1,487
3_4_place    legalized HPWL (um)         2,625,143.2         2,625,143.2
4_1_cts      legalized HPWL (um)         2,792,052.9         2,792,052.9
4_2_repair   hold buffers                751                 751
5_1_grt      hold buffers                1,142               1,142
5_2_antenna  diodes                      74                  74
5_3_route    vias, violations            496,488, 0          496,488, 0
===========  ==========================  ==================  ==================

Not run here: the sign-off and the hand-off of the rebuilt release 1.1, which the release run of 1.2 repeats.
