.. ============================================================================
.. 020-release.rst
.. Release run of mannar_dif 1.1
.. ============================================================================

==============================
Run 020: release 1.1
==============================

Release 1.1 is commit d84d57f. It was cloned into a fresh checkout inside the project's folder, with an empty build
folder, and built in full with the two commands below, one after the other, on 8 flow threads, on this machine (AMD
EPYC, 15 cores). The run started at 02:16:57 UTC and ended at 03:26:44 UTC, 70 minutes in all, while other runs
shared the machine.

::

   make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record
   make handoff FLOW_THREADS=8

The sign-off ran with ``--record``, because the spares, the new clock tree and the fill moved the power and setup
figures beyond 2% of release 1.0's (run 019 failed its record check on them), and it wrote ``runs/signoff.csv``.

Flow
====

The final DEF and netlist are byte for byte those of run 019, which built the same flow in the working tree. The ECO
stage found nothing to repair::

   ECO cellular WNS (ns) after 0 rounds: slow setup 0.495 -> 0.495 hold 0.286 -> 0.286, fast setup 2.476 -> 2.476
   hold 0.129 -> 0.129; 0 cells added

``make stage-figures`` printed::

   MACHINE AMD EPYC, 15 cores
   STAGE 1_synth      cells 121272
   STAGE 3_1_global   placement area (um2) 1331676.84
   STAGE 3_3_spares   spare groups 83, spare cells 1487
   STAGE 3_4_place    legalized HPWL (um) 2625143.2
   STAGE 4_1_cts      legalized HPWL (um) 2792052.9
   STAGE 4_2_repair   hold buffers 751, legalized HPWL (um) 2818615.7
   STAGE 5_1_grt      hold buffers 1142, legalized HPWL (um) 2891295.7
   STAGE 5_2_antenna  diodes 74
   STAGE 5_3_route    vias 496488, violations 0

Sign-off
========

::

   OPEN  drc          3 of 4 items passed, 1100 s
   SIGNOFF OPEN mannar_dif (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels,
   faults, record

Every check passed but one item of drc: the kit's rule TM2.c, a global TopMetal2 density of at least 25%, against 0%
in the block, whose TopMetal2 is the chip's. It is listed in ``signoff/pending``, so the release is SIGNOFF OPEN and not
signed off. Every other density rule passed on the filled GDS, and the main deck found no marker. The figures against
release 1.0's are given in this table.

========================================  ===========================  ===========================
Figure                                    Run 017 (release 1.0)        Run 020 (release 1.1)
========================================  ===========================  ===========================
setup, cellular / general / shift (slow)  +0.484 / +0.870 / +2.060 ns  +0.254 / +0.523 / +1.947 ns
hold, cellular / general / shift (fast)   +0.113 / +0.032 / +0.071 ns  +0.116 / +0.116 / +0.094 ns
hold at the east outputs, general, fast   +0.032 ns (``vid_user[1]``)  +0.194 ns (``vid_data[5]``)
static drop                               0.038%                       0.041%
power, sustained sweep, typical           42.26 mW                     43.68 mW
standard-cell area (um2)                  1,114,385                    1,135,265
die area (um2)                            3,037,028                    3,037,028
wire length                               3.166 m                      3.198 m
coverage, lines / branches                99.09% / 98.60%              99.09% / 98.59%
mutants, all / control                    93.3% / 80%                  93.3% / 80%
========================================  ===========================  ===========================

The worst setup path moved to the trace store (``u_trace.point_bank`` to ``u_trace.write_low``), as in run 018. Every
``vid_*`` output kept its three delay cells (81 ``east_hold_*`` cells in the final netlist), and their hold at the
fast corner was, in ns:

============  ========  =======  ============  ========  =======  ============  ========  =======
Port          cellular  general  Port          cellular  general  Port          cellular  general
============  ========  =======  ============  ========  =======  ============  ========  =======
vid_valid     0.343     0.243    vid_data[8]   0.318     0.218    vid_rate[6]   0.326     0.226
vid_data[0]   0.330     0.230    vid_data[9]   0.309     0.209    vid_rate[7]   0.383     0.283
vid_data[1]   0.333     0.233    vid_data[10]  0.380     0.280    vid_user[0]   0.422     0.322
vid_data[2]   0.326     0.226    vid_data[11]  0.392     0.292    vid_user[1]   0.345     0.245
vid_data[3]   0.302     0.202    vid_data[12]  0.379     0.279    vid_rate[0]   0.358     0.258
vid_data[4]   0.306     0.206    vid_data[13]  0.393     0.293    vid_rate[1]   0.346     0.246
vid_data[5]   0.294     0.194    vid_data[14]  0.403     0.303    vid_rate[2]   0.354     0.254
vid_data[6]   0.330     0.230    vid_data[15]  0.424     0.324    vid_rate[3]   0.366     0.266
vid_data[7]   0.368     0.268    vid_rate[4]   0.353     0.253    vid_rate[5]   0.386     0.286
============  ========  =======  ============  ========  =======  ============  ========  =======

The release commit's ``east_hold.py`` took its summary line over every output port and named ``scan_out[0]`` there
(+0.182 ns); its table was right, and the script now takes the summary over the east outputs alone. The table above is
from the corrected script on run 020's sign-off tables.

Own checks
==========

``make signoff`` ran the project's checks on the final database, with the 166 spare flops among the clock sinks, and
all passed::

   PASS insertion_clk_a: 2.175 ns, limit 2.700 ns
   PASS insertion_clk_b: 2.178 ns, limit 2.700 ns
   PASS insertion_match: clk_a and clk_b differ by 0.003 ns, limit 0.300 ns
   PASS skew_clk_a: 0.520 ns over 7455 core sinks, limit 0.600 ns
   PASS phase_slow_clk_a_sinks: 4.043 ns, limit 4.000 ns
   DISTORTION slow clk_a worst: +26.3 ps, low phase 4.043 ns at u_cpower.port_group[34]$_DFF_PN0_/CLK
   DISTORTION slow clk_b worst: +32.9 ps, low phase 4.967 ns at u_cpower.port_group[34]$_DFF_PN0_/CLK
   PASS chain 7: 181 flops in the chain file, traced 181, 213 bits out unchanged after 181 cycles
   8 passed, 0 failed
   PASS clk_fwd: no X or Z, 236 rising edges
   5 passed, 0 failed

The shortest phase is 4.043 / 4.051 / 4.058 ns at the slow, typical and fast corners, against 4.006 / 4.032 / 4.041 ns
in release 1.0, and the worst distortion 32.9 ps against the budget of 40 ps. ``doc/switch_test.rst`` is generated from
this run's bench, gate-simulation and phase logs.

Hand-off
========

``make handoff`` wrote the hand-off views and checked each::

   LEF ANTENNA written: build/handoff/mannar_dif.lef, 202 signal pins
   LEF CHECK PASSED: build/handoff/mannar_dif.lef
   12 passed, 0 failed
   PASS east-window: 6 views, every window in budget
   SPARES 1487 cells, 22174 um2, 1.99% of the 1113091 um2 of logic cells; flops by domain: core 160 control 6
   UTILIZATION logic cells and SRAMs 58.4% of the core, 59.1% with the spares
   PASS spare_map: 1487 spares written to build/handoff/mannar_dif.spares.txt

All six model checks passed, the 12 read-back slacks of the stand-alone constraints equal the sign-off's within
0.1 ps, and the smallest east window margin is 0.326 ns (general, fast, early side), against 0.132 ns in release 1.0.
``doc/east_window.rst.inc`` is this run's. The base-layer digests of this run's GDS are ``doc/releases/1.1.digests``,
written by ``make release-record RELEASE=1.1 RELEASE_RUN=020``.

What the run did not check: the kit's extra DRC rules (run 022, on this run's layout), the fill in the
extracted timing (specification section 11.6), and the inside of the SRAMs.
