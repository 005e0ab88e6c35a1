.. ============================================================================
.. 027-spare-diode.rst
.. Spare-diode repair of the held-net route on a planted antenna
.. ============================================================================

==================================================
Run 027: spare-diode repair of the held-net route
==================================================

The held-net route of the ECO stage (specification section 14.2) takes a free spare diode for a changed net that still
breaks the antenna rule after the jumper repair. Release 1.2's ECO never needed one, so run 027 planted a real
violation in a copy of release 1.2's ECO build and routed it. The case is a copy of the ECO database of run 024, not a
release, and its layout is kept only in the build folder.

The run used the scripts of commit f8eda56, exported into a folder of their own, and the case script
``tests/cases/eco_route/antenna_case.py``. It ran on an AMD EPYC with 15 cores, with 4 OpenROAD threads (OpenROAD 26Q2,
KLayout 0.30.8), while other runs shared the machine. The held-net route, splice, outputs, held-wire comparison, GDS
and fill ran as the ``eco_route`` macro of ``flow/eco.mk``, called from a makefile of one target outside the
repository that includes the project's Makefile::

   python3 tests/cases/eco_route/antenna_case.py --eco <run 024>/build/eco/layout --out <case> \
       --net s_axil_wvalid --load spare_g079_nand --pin A
   make -f <case makefile> h13-diode-route CASE=<case> START_DEF=<run 024>/build/flow/results/6_final.def
   signoff run signoff/mannar_dif_eco.toml --only frozen,routing,antenna,goals -j 4 \
       -D release=<run 024>/build/flow/results -D eco=<case> --out <case sign-off folder>

Case
====

The script copies the patched DEF, changed nets, used spares, dont_touch marks and spare map of the ECO build, and
moves input A of the free spare NAND ``spare_g079_nand`` (gate area 0.2418 um2) from its tie net to the host port net
``s_axil_wvalid``, 639 um south of the port. Both nets join the changed nets, without wires::

   CASE spare_g079_nand A joins s_axil_wvalid off spare_g079_tielo0_net; 639.1 um from its driver (PIN s_axil_wvalid)
   CASE changed nets: 62 (spare_g079_tielo0_net, s_axil_wvalid added), written to <case>

A net driven from a block pin has no diffusion inside the block, so the kit's cumulative ratio of 200 applies on every
layer, and a long vertical run on Metal4 breaks it at Metal4 itself. A jumper over a Metal4 run would need TopMetal1,
which the route leaves alone. The group's diode ``spare_g079_diode`` sits on another tie net
(``spare_g079_tielo2_net``), so that net enters the route only through the diode.

Two earlier cases did not reach the diode. A far load on the changed net ``eco_switch_start`` (``spare_g074_dly0``,
514 um away) broke no rule, because the driver's diffusion (``sg13g2_inv_2``, 0.71 um2) raises the kit's limit to
about 14,000. A load on ``s_axil_wvalid`` 1,118 um to the west (``spare_g049_dly0``) was routed on Metal3, and the
jumper repair cleared it with jumpers on Metal5::

   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0302] Inserted 3 jumpers for 2 nets.
   [INFO GRT-0012] Found 0 antenna violations.

A third case, with the group's delay cell ``spare_g079_dly0`` as the load, reached the diode, but the diode hung on the
load's own tie net, which was already a changed net. The load was therefore moved to the group's NAND.

Sessions
========

The route took three sessions of the four that the macro then allowed (six since run 028). The first released the same three held nets as run
024. The second routed clean but left ``s_axil_wvalid`` in violation, and named the group's diode. The third moved the
diode's pin A from its tie net to the port net and routed both::

   eco: 2_held, session 1
   ECO held nets: 73391, as special wires after 20 s; changed nets: 62
   ECO route again: releasing _077733_, _077790_, ctl_addr\[0\], held nets in 6 routing violations
   eco: 2_held, session 2
   ECO held nets: 73388, as special wires after 24 s; changed nets: 65
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0001] Found 2 pin violations.
   ECO route again: spare_g079_diode for the antenna of s_axil_wvalid
   eco: 2_held, session 3
   ECO antenna: spare_g079_diode joins s_axil_wvalid, off spare_g079_tielo2_net
   ECO held nets: 73387, as special wires after 29 s; changed nets: 66
   ECO nets rerouted: 63 of 66 changed; route 54 s, session 85 s
   ECO detailed routing violations: 0; antenna violations: 0
   PASS held_wires: 74001 nets identical to the start, 66 rerouted nets changed

``diodes.txt`` holds the line ``spare_g079_diode s_axil_wvalid``. ``rerouted_nets.txt`` lists 66 nets: the 62 changed
nets, the 3 released nets and the diode's tie net ``spare_g079_tielo2_net``. The three tie nets of ``spare_g077`` that
lost every load carry no wire, as in run 024. The dont_touch marks written for the outputs step leave out the diode and
keep every other mark.

In every session the global router's check found one violation and placed one jumper, as in run 024. A copy of the
session script that checks each changed net on the global routes named that net as ``eco_write_ok``. The global routes
of ``s_axil_wvalid`` showed no violation, so the jumper repair never acted on it, and the violation appeared only on the
detailed routes.

The ratios of session 2 are not in its log, because the script prints only the counts. They come from a repeat of
session 2 from the same files, with ``check_antennas -verbose`` added for the violating net. Its total wire length of
the changed nets (9,196 um) equals session 2's. The ratios of session 3 come from ``check_antennas -verbose`` on the
case's ``eco.odb``. The table below compares the two sessions.

==============================================  ===================  =====================
Figure                                          Session 2, no diode  Session 3, with diode
==============================================  ===================  =====================
Metal4 partial ratio, ``s_axil_wvalid``         334.49               331.38
Metal4 cumulative ratio, ``hold24637/A``        436.67               433.56
Metal4 cumulative ratio, ``spare_g079_nand/A``  361.55               358.68
Required cumulative ratio                       200                  40,308
``check_antennas`` on the changed nets          1 net, 2 pins        none
Detailed routing violations                     0                    0
Changed nets, routed with a wire                65, 62               66, 63
Wire length of the changed nets (um)            9,196                9,214
Session time (s)                                81                   86
==============================================  ===================  =====================

The Metal4 run of the port net is 581 um long in session 3 (x = 1822.56 um). The diode's diffusion of 2.0154 um2 raises
the required ratio to 40,308, so the run could stay on Metal4. Session 3 routed 18 um more than session 2, mostly the
diode's connection.

The whole macro took 607 s under load: 201 s for session 1, 81 s and 86 s for sessions 2 and 3, 36 s for the splice,
outputs and held-wire comparison, 8 s for the GDS and 195 s for the fill. The largest process peaked at 2.66 GB of
resident memory.

Sign-off of the case
====================

The ECO's configuration ran on the case with four of its checks::

   PASS  antenna      1 of 1 items passed, 68 s
   PASS  frozen       10 of 10 items passed, 124 s
   PASS  routing      6 of 6 items passed, 258 s
   FAIL  goals        1 of 6 items passed, 0 s
           pass nets_rerouted/min: 66 (at least 63)
           fail nets_rerouted/max: 66 (at most 63)

``nets_rerouted`` is 66, so the sign-off counts the diode's tie net with the rest. The bound of 63 is release 1.2's, and
the other four goals are figures of checks that ``--only`` left out. The frozen figures ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` are all 0, because the diode and the NAND are placed
spares, and no base layer, pin or layer from TopVia1 up changed. ``scripts/handoff/spare_map.tcl`` on the case's
database marks 28 spares as used, the 26 of release 1.2 and ``spare_g079_nand`` and ``spare_g079_diode``.

What failed
===========

Nothing in the diode path failed, and ``flow/eco_route.tcl`` needed no change. The first run of this case read the
session script from a working tree in which it changed between sessions 1 and 2 (a list of the diodes already named in
a session), so that run was set aside and the case was run again from the export of commit f8eda56. Both runs took the
same diode and gave the same changed nets and wire lengths.

What was not checked
====================

- The sign-off's other checks: timing, equivalence, structure, DRC and LVS of the GDS, the bench and the gate
  simulation. The case gives ``s_axil_wvalid`` a load whose output is open and changes no function that the bench
  reads.
- A violating pin far from every spare group on its net, where the nearest free diode is taken, and two violating nets
  in one session.
- A diode session that leaves routing violations of its own and so needs a fourth session.
- The base-layer check of ``make eco-layout`` on the case's GDS, which is outside the macro; the frozen check found no
  change to the base layers.
- The case on release 1.3's layout.
