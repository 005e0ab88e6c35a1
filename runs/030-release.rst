.. ============================================================================
.. 030-release.rst
.. Release run of mannar_dif 1.3
.. ============================================================================

====================
Run 030: release 1.3
====================

Release 1.3 is commit 0cdb301. It was cloned into a fresh checkout inside the project's folder, with an empty build
folder, and built in full with the two commands below, one after the other, on 8 flow threads, on an AMD EPYC with 15
cores. The run started at 13:49:12 UTC and ended at 15:08:50 UTC, 80 minutes in all, while other runs shared the
machine::

   make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record
   make handoff FLOW_THREADS=8

``make signoff`` rebuilt release 1.1, made release 1.2's switch-done ECO on it and release 1.3's host-port ECO on that,
signed off release 1.3 with ``signoff/mannar_dif_eco13.toml`` and ``--record``, and ran the project's own checks on its
layout. The rebuilt releases 1.1 and 1.2 were not signed off again, because the checks below hold them to their
releases, which runs 020 and 024 signed off. The hand-off was written from release 1.3's database.

Releases 1.1 and 1.2 rebuilt
============================

The flow repeated run 024 stage by stage (``make stage-figures``)::

   STAGE 1_synth      cells 121272
   STAGE 3_3_spares   spare groups 83, spare cells 1487
   STAGE 4_2_repair   hold buffers 751, legalized HPWL (um) 2818615.7
   STAGE 5_1_grt      hold buffers 1142, legalized HPWL (um) 2891295.7
   STAGE 5_3_route    vias 496488, violations 0

Release 1.2's ECO on it took the same 26 spares, released the same three held nets and routed the same 63 nets as run
024. Its start and its own GDS have release 1.1's base layers, and its GDS, the start of release 1.3, equals release
1.2's record of every layer, which was taken from the GDS that run 024 handed off::

   BASE CHECK PASSED: release 1.1, 23 layers below Metal1 unchanged
   BASE CHECK PASSED: release 1.2, 42 layers, metal and fill included, unchanged

Host-port ECO
=============

The netlist script took twelve spare gates, and the held-net route needed three sessions, exactly as on run 024's
handed-off database in run 028::

   NETLIST spares used: 12; changed nets: 30
   ECO route again: releasing u_cpower.delay_bwcorr\[30\], held nets in 4 routing violations
   ECO route again: spare_g076_diode for the antenna of eco_read_gated
   ECO antenna: spare_g076_diode joins eco_read_gated, off spare_g076_tielo2_net
   ECO nets rerouted: 31 of 32 changed; route 24 s, session 39 s
   ECO detailed routing violations: 0; antenna violations: 0
   PASS held_wires: 74047 nets identical to the start, 32 rerouted nets changed
   BASE CHECK PASSED: release 1.1, 23 layers below Metal1 unchanged

The first session left four Metal2 shorts between the new net ``eco_request_n`` and the held net
``u_cpower.delay_bwcorr[30]``, which the second session released and routed. The second session left an antenna on
``eco_read_gated``, which runs from ``spare_g076_inv0`` to the D pin of ``u_axil.state[3]``, and named the group's own
diode, so the third session routed with it. The route lists 32 nets: the 30 of the netlist change (10 taps, 12 new
nets and 8 tie nets that the spares left), the released net and the diode's tie net ``spare_g076_tielo2_net``. The net
``_077790_``, the old next state of CORE_ACCESS, lost its only load and carries no wire. The last base check ran on the
ECO's own filled GDS.

Sign-off
========

The ECO's sign-off compared the final netlist with the synthesis of the RTL with both patches, kept the clock tree,
placement, base layers, pins, pin order, outline and TopVia1 to TopMetal2 of rebuilt release 1.2, and ran the patched
bench on the RTL and on both netlists::

   PASS  bench        18 of 18 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  frozen       10 of 10 items passed, 186 s
   PASS  gatesim      24 of 24 items passed, 408 s
   PASS  lvs          13 of 13 items passed, 666 s
   PASS  drc          3 of 3 items passed, 705 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mannar_dif_eco13: 30 passed; not applicable: rebuilt, levels, faults, record

Equivalence proved 7,493 of 7,493 registers' next states. The goal ``nets_rerouted`` of 32 was met exactly, and cells
added, removed, resized and moved were all 0. The bench's twelve runs took 33.2 s on the RTL.

Mutants and coverage ran on the RTL with both patches. Three drawn mutants landed in the slave and were caught, none in
the new decode branch. ``make eco-faults`` ran the 13 hand-made faults of that branch (``tests/cases/host_port_faults``)
after the run, and each failed at least one bench run (seven of them three runs). A patch that changes nothing was refused by
the same target. Case ``handover`` of run 029 caught the two survivors of run 024 that it was written for, and the four
that remain are those that run 029 shows cannot be reached.

Figures
=======

The figures of the run are given in this table beside run 024's. Every figure of the layout that the ECO does not
touch is unchanged.

=========================================  ===============================  ===============================
Figure                                     Run 030, release 1.3             Run 024, release 1.2
=========================================  ===============================  ===============================
setup slack, cellular / general / shift    +0.254 / +0.515 / +1.946 ns      +0.254 / +0.515 / +1.946 ns
hold slack, worst (shift, fast)            +0.093 ns                        +0.093 ns
hold at the east outputs, general, fast    +0.194 ns                        +0.194 ns
insertion ``clk_a`` / ``clk_b``            2.175 / 2.178 ns                 2.175 / 2.178 ns
skew at the core sinks                     0.520 ns                         0.520 ns
core-clock phase, slow / typ / fast        4.043 / 4.051 / 4.058 ns         4.043 / 4.051 / 4.058 ns
distortion, slow, ``clk_a`` / ``clk_b``    26.3 / 32.9 ps                   26.3 / 32.9 ps
static drop, VDD / VSS                     0.041% / 0.038%                  0.041%
power, sustained sweep, typical            43.69 mW                         43.7 mW
clock-switch test                          20 switches, 21,907 cycles,      20 switches, 21,898 cycles,
                                           4.069 ns                         4.069 ns
bench, twelve runs on the RTL              33.2 s                           46 s
coverage, lines / branches                 99.09% / 98.61%                  99.09% / 98.61%
mutants, all / control                     96.7% / 85%                      93.3% / 80%
spares used                                39 (26 by 1.2, 13 by 1.3)        26
nets rerouted by the ECO                   32                               63
mask layers changed against the start      13                               13
scan chains, shift simulation              8 of 8 pass                      8 of 8 pass
four-state outputs after reset             5 of 5 pass                      5 of 5 pass
hand-off read-back, 12 slacks              within 0.5 ps                    within 0.2 ps
east window, smallest margin               0.326 ns                         0.326 ns
=========================================  ===============================  ===============================

The switch test takes nine cycles more than in run 024, because after every switch the bench now waits for
``CLK_STATUS`` as the host procedure asks. The bench's runs take 33.2 s here against 46 s in run 024, which ran under a
heavier load. The same bench without release 1.3's cases took 32.6 s on this machine in a run of its own, so the cases add well
under a second.

Masks
=====

``make mask-diff`` compared every layer of release 1.3's GDS with release 1.2's record and with rebuilt release 1.1,
and both passed with the same 13 changed layers, all of them metal, via or metal fill::

   MASK DIFF PASSED: 42 layers, changed: Metal1.drawing, Metal2.drawing, Metal2.filler, Via1.drawing, Via2.drawing,
   Metal3.drawing, Metal3.filler, Via3.drawing, Metal4.drawing, Metal4.filler, Via4.drawing, Metal5.drawing, Metal5.filler

The shape counts are given in the list of releases, section 5.3. The base-layer digests of release 1.3 were written
by ``make release-record RELEASE=1.3 RELEASE_RUN=030`` and equal release 1.2's, and the digests of every layer by
``make layer-record RELEASE=1.3 RELEASE_RUN=030``.

Hand-off
========

Every hand-off check passed: the LEF with its antenna figures, the six Liberty views, the 12 constraint read-backs
(within 0.5 ps of the sign-off's slack, against 5 ps), and the east window (smallest margin 0.326 ns, general, fast,
early side). The spare map marks 26 spares used by release 1.2 and 13 by release 1.3, and fails when a used spare is in
no ECO's list. ``doc/switch_test.rst`` was written again from this run's bench and gate-level logs.

What was not run here: the kit's extra rules and density rules, which ran once on this layout as runs 031 and 032,
and a sign-off of rebuilt releases 1.1 and 1.2. The run was on one machine of one kind.
