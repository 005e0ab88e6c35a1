.. ============================================================================
.. 019-distortion-determinism.rst
.. Clock distortion at its cause, a build that repeats on any machine
.. ============================================================================

=====================================================
Run 019: clock distortion and a repeatable placement
=====================================================

Run 019 built the frozen RTL with commit 86d1a85 on this machine (AMD EPYC, 15 cores) with 8 flow threads, from global
placement on, and then filled the GDS and ran ``signoff run signoff/mannar_dif.toml`` with the density rules on. It
carried two changes found after run 018.

Placement that depended on the machine
======================================

A rebuild of release 1.0 on another machine, from the same commit with 8 flow threads, gave a slightly different
layout. Every stage up to global placement repeated run 017 exactly here, global placement too (iteration 923, final
area 1,331,676.84 um2), under other thread counts, core sets, ``OMP_NUM_THREADS`` and a processor count faked at 4 and
64. The difference came from the clock-switch block that ``flow/place.tcl`` builds next: its 21 cells were taken in the
order of ``lsort`` over their Tcl handles, and a handle holds the instance's memory address with the low byte first.
The order followed the heap layout of the process, which changes with the size of the environment, the thread count
and address randomization. Six runs of the stage here gave five orders. Placed in one of the predicted orders, run
017's database gave every figure of the other machine:

===================================  ==========  ===============  =================
Figure                               Run 017     Other machine    Predicted order
===================================  ==========  ===============  =================
3_3_place legalized HPWL (um)        2,609,372.0  2,609,383.1     2,609,383.1
4_1_cts legalized HPWL (um)          2,765,279.3  2,765,395.9     2,765,395.9
4_2_repair hold buffers              699          694             694
5_1_grt hold buffers                 3,707        3,676           3,676
5_1_grt legalized HPWL (um)          2,856,609.5  2,857,627.2     2,857,627.2
===================================  ==========  ===============  =================

The block now takes its cells in name order. The stage then repeated exactly with 8 threads on every core and with 4
threads on two cores and a larger environment. Name order gave release 1.0's tree a shortest phase of 4.001 ns at the
tree stage, against 4.012 ns in run 017's order, which was one more reason for the tree changes below. The stages from
antenna repair on were not rerun under varied settings. Every run record now names its machine and gives the stage
figures of ``make stage-figures``.

Duty-cycle distortion
=====================

``scripts/clock/distortion.tcl`` traced run 017's worst sink stage by stage. The first trunk stage, an
``sg13g2_inv_16`` beside the switch, put 41 fF on ``u_core_nand``, which then added +50.5 ps of distortion, and its own
slow input edge +12.3 ps more, in the path to every register (63 ps in all at the slow corner). The load had been put
there to offset the slower rise of the 128 clock gates of ``u_cpower``, but only the gated registers needed that. The
trunk now starts with an ``sg13g2_inv_4`` and an ``sg13g2_inv_8``, each gate drives an ``sg13g2_inv_2`` and then an
``sg13g2_inv_8`` among every eight registers, and the scan input of ``u_core_nand`` has its own buffer, whose slow
edge the timer had taken as the late slew of the core clock.

Stage figures
=============

===========  ==========================  ==============  ==============
Stage        Figure                      Run 018         Run 019
===========  ==========================  ==============  ==============
3_1_global   placement area (um2)        1,331,676.84    1,331,676.84
3_3_spares   spare groups, cells         83, 1,487       83, 1,487
3_4_place    legalized HPWL (um)         2,625,223.0     2,625,143.2
4_1_cts      legalized HPWL (um)         2,785,988.5     2,792,052.9
4_2_repair   hold buffers                722             751
5_1_grt      hold buffers                3,728           1,142
5_2_antenna  diodes                      60              74
5_3_route    vias, violations            496,153, 0      496,488, 0
===========  ==========================  ==============  ==============

Global routing added a third as many hold buffers as before, because the gated registers no longer sit a buffer and
its wire late behind their gates.

Sign-off
========

The fill passed every density rule but TM2.c, which is pending, and the main deck found nothing. Every other check
passed but the record check, whose power and setup figures moved beyond 2% of release 1.0's::

   OPEN  drc          3 of 4 items passed, 1311 s
   fail power_mw: 43.682, recorded as 42.265 (within 0.845)
   fail setup_slack_ns: 0.25365, recorded as 0.48357 (within 0.163)

=================================  ===================  ===================
Figure                             Run 018              Run 019
=================================  ===================  ===================
setup, cellular / general / shift  +0.235 / +1.782 /    +0.254 / +1.855 /
(slow)                             +1.989 ns            +1.947 ns
hold, cellular / general / shift   +0.116 / +0.116 /    +0.116 / +0.116 /
(fast)                             +0.092 ns            +0.094 ns
insertion from clk_a / clk_b       2.253 / 2.264 ns     2.175 / 2.178 ns
skew at core sinks                 0.476 ns             0.520 ns
shortest phase, slow / typ / fast  4.010 / 4.034 /      4.043 / 4.051 /
                                   4.042 ns             4.058 ns
worst distortion, slow             59 ps                26.3 / 32.9 ps
                                                        (clk_a / clk_b)
=================================  ===================  ===================

Skew rose by 44 ps, because the inverters behind the clock gates sit among their registers rather than beside the
gate. The kit's extra DRC rules ran on run 020's identical layout in run 022.
