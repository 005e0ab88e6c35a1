.. ============================================================================
.. releases.rst
.. Releases of mannar_dif with tools and base layers
.. ============================================================================

=====================
Mannar-DIF releases
=====================

1. Releases
===========

A release of ``mannar_dif`` is a commit of this repository that a release run has built from a clean checkout, signed
off and turned into hand-off views. Releases are named by commit, because a tag does not travel with the branch, and the repository keeps no tag. The
base layers of each release, the GDS layers below Metal1, are recorded as digests (section 7), so that a metal-only
ECO of the release can show that its rebuilt start still fits the masks already made.

The releases are listed in this table.

=======  ===========================  ==============  ===============================================================
Release  Commit                       Release run     Content
=======  ===========================  ==============  ===============================================================
1.0      946d944                      017             first release: signed-off layout and hand-off views
1.1      d84d57f                      020             spare cells, an ECO stage that routes only changed nets, fill
                                                      and density rules, antenna figures in the LEF, extra DRC
                                                      rules, clock distortion at its cause; RTL unchanged
1.2      23d80b6                      024             switch-done interrupt as a metal-only ECO on release 1.1's
                                                      spare cells; only Metal1 to Metal5 and Via1 to Via4 change
1.3      0cdb301                      030             a stopped clock source no longer holds the host port, as a
                                                      second metal-only ECO on release 1.2's layout and spares
1.4      31bfc06                      045             new mask set with release 1.3's function: clock gating of
                                                      4,018 more flops, power over the sweep 41.04 mW against
                                                      63.42 mW; release 1.3's die, pins and pin nets, within its
                                                      antenna figures
1.5      181e77a                      048             RTL repairs of the overrun rule, RESULT (third result bank),
                                                      the host bridge at a core or control reset and POINT_COUNT;
                                                      new mask set with release 1.3's pins and pin nets (section 9)
1.6      61119ee                      050             release 1.5's mask set, every layer equal; power measured over
                                                      the sweep window of release 1.5's RTL; the bad input of
                                                      ``make reset-check-fault`` applies again (section 10)
1.7      484f417                      051             release 1.6's mask set, every layer equal; the testbench's
                                                      test of all three result banks; corrected documents of the
                                                      clearing pass and the core reset (section 11)
=======  ===========================  ==============  ===============================================================

1.1 Building an earlier release
-------------------------------

Each release is built from its own commit with ``make signoff`` and ``make handoff`` in a clean checkout. Releases 1.1
to 1.3 kept the frozen RTL and testbench of release 1.0 and carried their function as patches in ``eco/``, which
``make signoff`` of those commits applies to copies. From release 1.4 the patches of releases 1.2 and 1.3 are folded
into ``rtl/`` and ``tb/``, so the ECO chains of ``flow/eco.mk`` no longer apply to the sources and no default target
calls them. The ECO procedures stay in the repository for the next metal-only change.

The sign-off's lock compares the project's copies of the locked files with the lock. The lock that each release was
signed against is given in this table by the SHA-256 of each locked file.

=======  ============================================  ===================================================
Release  Locked limits (``mannar_dif.limits.toml``)    Locked testbench (``tb/mannar_dif_tb.sv``)
=======  ============================================  ===================================================
1.0      ``6594229e421ebc81…``                         not locked
1.1      ``6594229e421ebc81…``                         not locked
1.2      ``6594229e421ebc81…``                         not locked
1.3      ``6594229e421ebc81…``                         not locked
1.4      ``6594229e421ebc81…``                         ``8be7cd6300bddf87…`` (release 1.3's patched copy)
1.5      ``6594229e421ebc81…``                         not locked
1.6      ``6594229e421ebc81…``                         not locked
1.7      ``6594229e421ebc81…``                         not locked
=======  ============================================  ===================================================

The lock now holds the limits alone, which every release holds unchanged, and no longer holds a testbench. The
signed-off runs of the releases stand as recorded, and each release is built from its own commit.

2. Release 1.0
==============

2.1 Build and sign-off
----------------------

Release 1.0 is commit ``946d944c647dd81ae994f557eb3c14a48e1f34eb``, with the RTL frozen at ``ee94a32``. Run 017 built
it on 2026-12-22 from a clean checkout with an empty build folder, with ``make signoff`` and ``make handoff`` on 8 flow
threads. The sign-off command (version 1.6d) gave SIGNOFF PASS with 30 checks passed in the cellular, general and
shift modes, the project's checks passed, and every hand-off view passed its check. The record of the run is
"Run 017: release 1.0".

Release 1.0 is the first release, so it changes nothing against an earlier one. It delivers the signed-off layout
(``6_final.gds``, 2464.56 x 1232.28 um) and the hand-off views: GDS, abstract LEF, final netlist, SPEF for the slow,
typical and fast RC corners, stand-alone SDC for each mode, six Liberty views and the scan chain order.

2.2 Tools and kit
-----------------

Run 017 recorded the versions of OpenROAD and Yosys in its logs. It did not record the versions of KLayout,
OpenROAD-flow-scripts and the kit, so this table gives what this machine has, as ``make release-versions`` read it
after the release. Those three rows are not proven to be what run 017 used.

======================  ======================================================================  ================================
Tool or kit             Version                                                                 Source
======================  ======================================================================  ================================
OpenROAD                26Q2                                                                    run 017, first line of its 26
                                                                                                OpenROAD stage logs and
                                                                                                ``*VERSION`` of its SPEF
Yosys                   0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)            run 017, ``1_2_yosys.log`` and
                                                                                                the header of ``1_synth.v``
KLayout                 0.30.8                                                                  not recorded by run 017, whose
                                                                                                DRC logs give only its Ruby
                                                                                                (3.2.3); ``klayout -v`` today
OpenROAD-flow-scripts   no version in ``$FLOW_HOME``, tree SHA-256                              not recorded by run 017;
                        ``2570f82796428bba99d4f0d0aa175f2cb9a9dc4db2a9f4fd84988778ae748ff1``    ``release-versions`` today
                        over 595 files
IHP SG13G2 kit          no version in ``$PDK_ROOT/ihp-sg13g2``, tree SHA-256                    not recorded by run 017;
                        ``9ff9c15c6819bb4211e7bb77d530e5423f8680b1c7c68837fc7dd5410117118c``    ``release-versions`` today
                        over 1090 files
======================  ======================================================================  ================================

Neither the flow scripts nor the kit are a git checkout on this machine, and neither carries a version number. The
tree digest (section 7.1) stands in for one, and any change to a file of the tree changes it.

2.3 Base layers
---------------

The digests of release 1.0 were taken from run 017's ``build/flow/results/6_final.gds``, the file whose SHA-256
(``ec9529e2…``) the sign-off report of run 017 lists among its inputs. The hand-off ``mannar_dif.gds`` of the run is
the same file. Five of the 23 layers hold shapes. The file is included here as generated.

.. include:: releases/1.0.digests
   :literal:

3. Release 1.1
==============

3.1 Build and sign-off
----------------------

Release 1.1 is commit ``d84d57f31860e3fc856ac13d7dcacc4affe16af2``, with the RTL frozen at ``ee94a32`` as in release
1.0. Run 020 built it on 2026-12-23 from a clean checkout with an empty build folder, with ``make signoff`` and ``make
handoff`` on 8 flow threads. The sign-off command (version 1.6d) gave SIGNOFF OPEN: 28 checks passed in the cellular,
general and shift modes, and the drc check passed every rule but the kit's global TopMetal2 density (TM2.c), which
the block cannot meet because TopMetal2 is the chip's layer. The release is therefore not signed off, and that item
stands in ``signoff/pending``. The project's checks passed, and every hand-off view passed its check. The record of the
run is "Run 020: release 1.1".

Against release 1.0 it adds 83 groups of spare cells, an ECO stage that routes only the changed nets (shown by run
021), the kit's fill with its density rules, antenna figures in the LEF, and a clock tree whose duty-cycle distortion
is 32.9 ps against 63 ps. The clock switch is placed in an order that no longer depends on the machine, and the east
output delay cells are kept through every repair. The layout is new, so every figure was met again (README).

3.2 Tools and kit
-----------------

``make release-versions`` read these versions on the machine of run 020 after the run.

======================  ======================================================================
Tool or kit             Version
======================  ======================================================================
OpenROAD                26Q2
Yosys                   0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
KLayout                 0.30.8
OpenROAD-flow-scripts   no version in ``$FLOW_HOME``, tree SHA-256
                        ``2570f82796428bba99d4f0d0aa175f2cb9a9dc4db2a9f4fd84988778ae748ff1``
                        over 595 files
IHP SG13G2 kit          no version in ``$PDK_ROOT/ihp-sg13g2``, tree SHA-256
                        ``9ff9c15c6819bb4211e7bb77d530e5423f8680b1c7c68837fc7dd5410117118c``
                        over 1090 files
======================  ======================================================================

3.3 Base layers
---------------

The digests were written from run 020's ``build/flow/results/6_final.gds``, the filled GDS that the sign-off read and
the hand-off copied, by ``make release-record RELEASE=1.1 RELEASE_RUN=020``. The Activ fill (``Activ.filler``, 1/22)
is a base layer, so an ECO of release 1.1 must keep it too. The GDS of run 019, a rebuild of the same flow, gave the
same digests (``make base-check RELEASE=1.1``, 23 passed).

.. include:: releases/1.1.digests
   :literal:

4. Release 1.2
==============

4.1 Build and sign-off
----------------------

Release 1.2 is commit ``23d80b646ff17b0f27017d721807c8791643374e``. It is a metal-only ECO of release 1.1: the frozen
RTL and testbench are those of release 1.1, and the change is ``eco/switch_done`` (specification section 14.3). Run 024
built it on 2026-12-23 from a clean checkout with an empty build folder, with ``make signoff`` and ``make handoff`` on 8
flow threads. ``make signoff`` rebuilt release 1.1, whose sign-off (version 1.6d) gave SIGNOFF PASS with 29 checks and
whose GDS has release 1.1's base-layer digests, then made the ECO on it, whose own sign-off gave SIGNOFF PASS with 30
checks, and ran the project's checks on the ECO's layout. Every hand-off view passed its check. The block is judged as
a block: the kit's density rules ran once on the filled GDS (run 026), where the chip's TopMetal2 rule TM2.c is the one
open item, and the kit's extra rules ran once (run 025). The record of the run is "Run 024: release 1.2".

Against release 1.1 it adds ``CLK_STATUS`` bit 2 (SWITCH_DONE), ``CLK_SEL`` bit 1 (SWITCH_IE) and the switch term of
``irq``. No cell is added, removed, resized or moved: 26 spare cells (three control-clock flops, 22 gates and a buffer)
take the function, and 63 nets are routed again with every other net held.

4.2 Tools and kit
-----------------

``make release-versions`` read the same five versions as for release 1.1 (section 3.2) on the machine of run 024, an
AMD EPYC with 15 cores of the same kind as run 020's.

4.3 Base layers and mask layers
-------------------------------

The ECO's start, release 1.1 rebuilt, and the ECO's own filled GDS both have release 1.1's digests (23 of 23), so the
base masks of release 1.1 serve release 1.2. ``make mask-diff`` compared every layer of the ECO's GDS with the
rebuilt start. The layers that changed are given in this table, and every other layer is unchanged.

=================  =======  ==============  ==============
Layer              GDS      Shapes, 1.1     Shapes, 1.2
=================  =======  ==============  ==============
Metal1.drawing     8/0           8,555,811       8,555,839
Metal2.drawing     10/0          4,397,917       4,398,221
Metal2.filler      10/22           187,073         186,975
Via1.drawing       19/0          3,121,497       3,121,525
Via2.drawing       29/0          1,616,281       1,616,415
Metal3.drawing     30/0          1,840,637       1,841,029
Metal3.filler      30/22           146,383         146,100
Via3.drawing       49/0            832,908         832,954
Metal4.drawing     50/0            183,159         183,234
Metal4.filler      50/22           130,352         130,218
Via4.drawing       66/0            207,356         207,348
Metal5.drawing     67/0             39,062          39,049
Metal5.filler      67/22           125,573         125,576
=================  =======  ==============  ==============

The other 29 layers are unchanged: the base layers, the metal pin layers, Metal1's fill, TopVia1 to TopMetal2 and the
marker layers. Texts are not compared. The shape counts are taken through the hierarchy in top-cell coordinates.

The digests of release 1.2's base layers were written from run 024's ``build/eco/layout/eco.gds`` by ``make
release-record RELEASE=1.2 RELEASE_RUN=024``. They equal release 1.1's.

.. include:: releases/1.2.digests
   :literal:

5. Release 1.3
==============

5.1 Build and sign-off
----------------------

Release 1.3 is commit ``0cdb301d06423132a5ee4f864947c80d44be2d41``. It is a metal-only ECO of release 1.2: the frozen RTL and testbench are
those of release 1.1, release 1.2's patches apply first, and the change is ``eco/host_port`` (specification section
14.4). Run 030 built it on 2026-12-23 from a clean checkout with an empty build folder, with ``make signoff`` and
``make handoff`` on 8 flow threads. ``make signoff`` rebuilt release 1.1, made release 1.2's ECO on it and release
1.3's ECO on that, and signed off release 1.3 alone (version 1.6d), which gave SIGNOFF PASS with 30 checks.
The rebuilt releases 1.1 and 1.2 were not signed off again. They are held to their releases by the base check and by
the check of every layer (section 5.3), and were signed off in runs 020 and 024. The project's checks ran on release
1.3's layout, and every hand-off view passed its check. The kit's extra rules ran once on release 1.3's layout (run
031), and the density rules once on its filled GDS (run 032), where the chip's TopMetal2 rule TM2.c is again the one
open item. The record of the run is "Run 030: release 1.3".

Against release 1.2 it answers every core-register access with SLVERR at once while a clock switch has not settled,
so a stopped source no longer holds the host port (interface description, section 4.2). No cell is added, removed,
resized or moved: twelve spare gates and one spare diode take the change, and 32 nets are routed again with every
other net held.

5.2 Tools and kit
-----------------

``make release-versions`` read the same five versions as for release 1.1 (section 3.2) on the machine of run 030, an
AMD EPYC with 15 cores of the same kind as run 024's.

5.3 Layers against release 1.2 and release 1.1
----------------------------------------------

Release 1.2 recorded the digests of its base layers only, so before this ECO the digests of every layer of the GDS
that run 024 handed off were written to ``doc/releases/1.2.layers`` by ``make layer-record RELEASE=1.2
RELEASE_RUN=024``. The file was identified by the file SHA-256 that ``doc/releases/1.2.digests`` records
(``e581da1b…``), so the record is of the masks of release 1.2. The ECO's start, release 1.2 rebuilt, equals that
record on all 42 layers (``make layer-check RELEASE=1.2``), and the start and the ECO's own filled GDS have release
1.1's base-layer digests (23 of 23).

``make mask-diff`` compared every layer of release 1.3's GDS with the record of release 1.2 and with the rebuilt
release 1.1. The layers that changed are given in this table. Every other layer is unchanged against both.

=================  =======  ==============  ==============  ==============
Layer              GDS      Shapes, 1.1     Shapes, 1.2     Shapes, 1.3
=================  =======  ==============  ==============  ==============
Metal1.drawing     8/0           8,555,811       8,555,839       8,555,851
Metal2.drawing     10/0          4,397,917       4,398,221       4,398,496
Metal2.filler      10/22           187,073         186,975         186,879
Via1.drawing       19/0          3,121,497       3,121,525       3,121,537
Via2.drawing       29/0          1,616,281       1,616,415       1,616,525
Metal3.drawing     30/0          1,840,637       1,841,029       1,841,331
Metal3.filler      30/22           146,383         146,100         145,859
Via3.drawing       49/0            832,908         832,954         832,990
Metal4.drawing     50/0            183,159         183,234         183,314
Metal4.filler      50/22           130,352         130,218         130,020
Via4.drawing       66/0            207,356         207,348         207,354
Metal5.drawing     67/0             39,062          39,049          39,058
Metal5.filler      67/22           125,573         125,576         125,576
=================  =======  ==============  ==============  ==============

Metal5.filler has as many shapes as in release 1.2, but not the same ones. The 29 other layers are the base layers,
the metal pin layers, Metal1's fill, TopVia1 to TopMetal2 and the marker layers. Texts are not compared.

The digests of release 1.3's base layers were written from run 030's ``build/eco13/layout/eco.gds`` by ``make
release-record RELEASE=1.3 RELEASE_RUN=030``, and those of every layer by ``make layer-record RELEASE=1.3
RELEASE_RUN=030``, for the next ECO. The base-layer digests equal release 1.1's.

.. include:: releases/1.3.digests
   :literal:

6. Release 1.4
==============

6.1 Build and sign-off
----------------------

Release 1.4 is commit ``31bfc06``. It is a new layout made by the flow from sources that hold release 1.3's function,
with release 1.3's two ECO patches folded into ``rtl/`` and ``tb/`` and 283 more clock gates (specification section
2.4). Its pin nets are release 1.3's, laid from the record of release 1.3's rebuilt layout (specification section
11.2). Run 045 built it on 2026-12-24 from a clean checkout with an empty build folder, with ``make signoff
SIGNOFF_FLAGS=--record`` and ``make handoff`` on 8 flow threads. The sign-off (version 1.6d) gave SIGNOFF PASS with
29 checks, the lock and the power goal included, and wrote the release's figures to ``runs/signoff.csv``. Every
project check after it passed, and the hand-off wrote and checked every view, the comparison of the LEF's pins and
antenna figures with release 1.3's record included. The kit's density rules on the release GDS leave only the chip's
TM2.c open, as for release 1.3, and its extra rules passed on the same GDS. The record of the run is "Run 045:
release 1.4".

An earlier build of release 1.4, commit ``e31abff`` (run 038), was signed off, but the last hand-off check failed on it:
151 of its 202 pins exceeded release 1.3's antenna figures. It is not a release. Runs 040 to 044 record the pin nets
taken from release 1.3, the change of the clock-gate branch and two release runs that stopped (a pin net left
unrouted after antenna repair, and supply pins left unconnected), each with its fix.

6.2 Tools and kit
-----------------

``make release-versions`` read the same five versions as for release 1.1 (section 3.2) on the machine of run 045, an
AMD EPYC with 15 cores of the same kind as run 030's.

6.3 Masks and pins against release 1.3
--------------------------------------

Release 1.4 is a new mask set. ``make layer-check RELEASE=1.3`` compared every layer of its GDS with release 1.3's
record of every layer: 23 of the 42 layers differ, and these are every layer that the standard cells, the routing and
the fill below TopMetal1 draw. The 19 that are equal are the SRAMs' own layers (``SRAM.drawing``, the pin and resistor
layers of Metal1 to Metal4), the power grid and its fill on TopVia1 and TopMetal1, ``DigiBnd`` and empty text layers.
The shape counts of the changed layers are given in this table.

=================  =======  ==============  ==============
Layer              GDS      Shapes, 1.3     Shapes, 1.4
=================  =======  ==============  ==============
Activ.drawing      1/0           5,552,375       5,503,649
Activ.filler       1/22              4,908           6,889
GatPoly.drawing    5/0           3,890,689       3,860,104
Cont.drawing       6/0          11,612,191      11,318,865
Metal1.drawing     8/0           8,555,851       8,467,223
Metal1.pin         8/2             954,722         905,638
Metal1.filler      8/22             69,492          72,604
Metal2.drawing     10/0          4,398,496       4,308,738
Metal2.filler      10/22           186,879         188,983
pSD.drawing        14/0          1,179,625       1,157,358
Via1.drawing       19/0          3,121,537       3,095,374
Via2.drawing       29/0          1,616,525       1,592,050
Metal3.drawing     30/0          1,841,331       1,797,265
Metal3.filler      30/22           145,859         145,327
NWell.drawing      31/0            843,991         832,831
Via3.drawing       49/0            832,990         832,691
Metal4.drawing     50/0            183,314         183,227
Metal4.filler      50/22           130,020         127,950
Via4.drawing       66/0            207,354         207,850
Metal5.drawing     67/0             39,058          39,585
Metal5.filler      67/22           125,576         123,889
Recog.diode        99/31               350             418
prBoundary         189/4           223,162         212,020
=================  =======  ==============  ==============

The die, the core and all 202 signal pins (name, direction, layer and rectangle) equal release 1.3's record, in the
placed database (``make pin-check``) and in the hand-off LEF (``make lef-pin-check``). The antenna figures of all 202
pins are within release 1.3's, because every pin net has release 1.3's cells and wiring.

The digests of release 1.4's base layers were written from run 045's GDS by ``make release-record RELEASE=1.4
RELEASE_RUN=045``, and those of every layer by ``make layer-record RELEASE=1.4 RELEASE_RUN=045``, for the next ECO.

6.4 Power by part
-----------------

The sign-off's parts of the power over the sweep window, at the typical corner, are given in this table in mW, for
release 1.3 on its own layout (run 033) and for release 1.4 (run 045).

==============  ======================  ======================
Part            Release 1.3 (run 033)   Release 1.4 (run 045)
==============  ======================  ======================
clock           14.518                  10.339
sequential      30.026                  13.476
combinational   8.824                   7.179
macro           10.052                  10.048
internal        45.594                  28.273
switching       17.810                  12.755
leakage         0.016                   0.015
total           63.420                  41.042
==============  ======================  ======================

.. include:: releases/1.4.digests
   :literal:

7. Base-layer digests
=====================

7.1 Purpose
-----------

A metal-only ECO of a release rebuilds the release's layout from its commit and then changes metal only, so its metal
has to fit the base masks already made. A change of tool or kit between the release and the ECO can move a base shape
while every sign-off check still passes. The ECO must therefore run ``make base-check RELEASE=X`` on the GDS of its
rebuilt start, and must stop when the check fails.

7.2 Layers
----------

The layers are taken from the kit's KLayout layer table (``libs.tech/klayout/tech/sg13g2.lyp``). The table lists the
process layers bottom up, so every layer name that appears ahead of the first Metal1 entry is a front-end layer. Each
entry of such a name counts, wherever it stands in the table (``PWell.drawing`` is listed after the top metals). The
purposes label, pin, net, boundary, text, lvs, nofill and noqrc never reach a mask and are left out. This gives 23
layers, Cont included, in the table order of the digests file.

The other layers of run 017's GDS are not digested. Besides the metals and vias they are DigiBnd (16/0), the SRAM
marker (25/0), TEXT (63/0), Recog.diode (99/31), prBoundary (189/4) and 235/4. The kit's table does not name 235/4,
which comes with two of the kit's SRAM cells (``RSC_IHPSG13_CDLYX1`` and ``RM_IHPSG13_1P_COLCTRL2``).

7.3 Digest
----------

``scripts/release/layer_digest.py`` reads the GDS with KLayout's Python module and takes each shape of a layer through
the hierarchy into top-cell coordinates. Texts are left out. Each shape is written as one line of its outline in
database units (0.001 um): the hull clockwise from its leftmost, then lowest point, and each hole counter-clockwise
from its own, after a slash. Redundant points are dropped, so a box, a path and a polygon of the same geometry give
the same line. The lines are sorted bytewise, each ends in a newline, and their SHA-256 is the layer's digest. An
empty layer gives ``e3b0c442…``, the SHA-256 of no data.

The digest therefore depends on the shapes in top-cell coordinates only, and not on their order or on the cell
hierarchy. Any shape that is moved, added or removed changes it. The lines are written by the script rather than by
KLayout's text output, so the digest does not follow a change of KLayout's formatting. Shapes are not merged, so the
same mask geometry cut into other polygons gives another digest. That is a false alarm on the safe side.

The script stops with FAIL on a missing GDS or table, a missing top cell, a database unit other than 0.001 um, a cell
that is placed but not defined in the GDS, and a shape without area on a digested layer. On run 017's GDS it took
about 65 s with two worker processes and at most 1.7 GB of resident memory in one process, for 23.0 million shapes.

7.4 Check
---------

``scripts/release/base_check.py`` compares the digests of the GDS under check with the release's committed file
layer by layer, on name, GDS number, shape count and digest. It prints a PASS or FAIL line for each layer and fails
on any differing or missing layer, on a missing file, on a file not written by ``layer_digest.py`` and on a line it
cannot parse. The last line is ``BASE CHECK PASSED`` or ``BASE CHECK FAILED`` with the differing layers.

8. Targets
==========

8.1 Make targets
----------------

The targets are defined in ``scripts/release/release.mk``. They never start the flow, and the digest targets fail on a
missing GDS.

===================================================  ==============================================================
Target                                               Action
===================================================  ==============================================================
``release-versions``                                 prints the five versions of section 2.2 by command; a tree
                                                     without git gets the SHA-256 of its sorted ``sha256sum``
                                                     listing, Python byte code left out
``release-digests``                                  digests of ``RELEASE_GDS`` into ``build/release/digests.txt``
``release-record RELEASE=X RELEASE_RUN=NNN``         writes ``doc/releases/X.digests`` from ``RELEASE_GDS``, which
                                                     must be the release run's GDS, and refuses to overwrite an
                                                     existing file
``base-check RELEASE=X``                             digests of ``RELEASE_GDS`` against ``doc/releases/X.digests``
``base-check-fault``                                 passes only when ``base-check`` fails on a copy of the release
                                                     GDS with one Activ shape moved by 0.01 um, on Activ.drawing
                                                     alone
``base-check-reshape``                               passes only when ``base-check`` passes on a copy of the release
                                                     GDS in another hierarchy and shape order
``mask-diff``                                        digests every layer of ``MASK_ECO`` and ``MASK_BASE`` (a GDS or a
                                                     record of every layer) and fails unless only Metal1 to Metal5
                                                     and Via1 to Via4 (fill included) differ
``mask-diff-fault``                                  passes only when ``mask-diff`` fails on a copy of the ECO's GDS
                                                     with one Activ shape moved by 0.01 um
``layer-record RELEASE=X RELEASE_RUN=NNN``           writes ``doc/releases/X.layers``, the digests of every layer of
                                                     ``RELEASE_GDS``, metal and fill included, and refuses to
                                                     overwrite an existing file
``layer-check RELEASE=X``                            every layer of ``RELEASE_GDS`` against ``doc/releases/X.layers``
``layer-check-fault``                                passes only when ``layer-check`` fails on a copy of the GDS with
                                                     one Metal3 shape moved by 0.01 um, on Metal3.drawing alone
===================================================  ==============================================================

The variables of the targets are given in this table.

==================  ======================================================  ===========================================
Variable            Default                                                 Meaning
==================  ======================================================  ===========================================
``RELEASE``         none (1.0 for ``base-check-fault`` and                  release to compare with
                    ``base-check-reshape``)
``RELEASE_GDS``     ``build/flow/results/6_final.gds``                      GDS under check (the release's GDS for
                                                                            ``base-check-fault`` and
                                                                            ``base-check-reshape``)
``RELEASE_TOP``     ``mannar_dif``                                          top cell
``RELEASE_BUILD``   ``build/release``                                       output folder
``RELEASE_JOBS``    2                                                       worker processes of the digest
``RELEASE_PYTHON``  ``$PYTHON_EXE``                                         Python with the KLayout module
==================  ======================================================  ===========================================

8.2 Check runs
--------------

The check and its two test targets were run on run 017's GDS, with the results given in this table. The last row
checks the fault target itself with ``RELEASE_FAULT_SHIFT=0``.

============================  ================================================================================
Target                        Result
============================  ================================================================================
``base-check RELEASE=1.0``    23 passed, 0 failed; two digest runs gave the same file
``base-check-fault``          FAIL Activ.drawing 1/0, 5545565 shapes, digest ``a382e217f778e8bc…`` against
                              ``47b486195308c48f…``; 22 passed, 1 failed (the Activ shape at 1230.720,
                              1096.050 um of an ``sg13g2_antennanp``)
``base-check-reshape``        23 passed, 0 failed, after 30,310 placements (one of them the SRAM
                              ``RM_IHPSG13_1P_64x64_c2_bm_bist``) were flattened and 3,442,632 top-cell shapes
                              rewritten in reverse order
``base-check-fault``          FAIL base-check-fault, as it must, because ``base-check`` passed 23 of 23 on the
with a shift of 0             copy whose one placement was flattened and no shape moved
============================  ================================================================================

``mask-diff`` gave every one of 42 layers unchanged between run 020's GDS and release 1.1 rebuilt (run 023), and
``mask-diff-fault`` saw it fail on Activ.drawing of a copy of an ECO GDS with one shape moved.

No rebuild of release 1.0 with today's tools was made, so whether they give the release's base layers again is not
known yet.

9. Release 1.5
==============

Release 1.5 is commit ``181e77a``. It is a new layout made by the flow from the repaired RTL (specification sections
3.1, 3.2, 5.1, 6.1 and 7.2), with release 1.3's pins and pin nets. Run 048 built it on 2026-12-25 from a clean checkout
inside the project folder with an empty build folder, with ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` and
``make handoff`` on 8 flow threads, on an AMD EPYC with 15 cores. The sign-off (version 1.6d) gave SIGNOFF PASS with 29
checks, the lock and the power goal included, and wrote the release's figures to ``runs/signoff.csv``. Every project
check after it passed, and the hand-off wrote and checked every view. The record of the run is "Run 048: release 1.5".

At the release commit one bad input of ``make reset-check-fault`` (``tests/cases/reset_check/repair_reverted.patch``)
no longer applied to the RTL. Commit ``84fbef7`` rewrote that test input alone.

Release 1.5 is a new mask set. ``make layer-check RELEASE=1.4`` compared every layer of its GDS with release 1.4's
record: 23 of the 42 layers differ, the same layers that differ between releases 1.4 and 1.3 (section 6.3), and the
SRAMs' own layers, the power grid on TopVia1 and TopMetal1 and the empty layers are equal. The digests of release
1.5's base layers and of every layer were written from run 048's GDS by ``make release-record RELEASE=1.5
RELEASE_RUN=048`` and ``make layer-record RELEASE=1.5 RELEASE_RUN=048``. Its sign-off's parts of the power over the
sweep window are, in mW at the typical corner: clock 10.780, sequential 13.592, combinational 7.286, macro 10.043,
internal 28.534, switching 13.152, leakage 0.016, total 41.701.

.. include:: releases/1.5.digests
   :literal:

10. Release 1.6
===============

Release 1.6 is commit ``61119ee``. It holds release 1.5's RTL and flow, and changes the sign-off's power window to the
sweep of release 1.5's RTL (specification section 14.5), because ``make power-window`` refused the old window's start
by 37.7 ns. Run 050 built it on 2026-12-25 from a clean checkout inside the project folder with an empty build folder,
with ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` and ``make handoff`` on 8 flow threads, on an AMD EPYC
with 15 cores. The sign-off (version 1.6d) gave SIGNOFF PASS with 29 checks, the lock and the power goal included.
Every project check after it passed, the hand-off wrote and checked every view, and ``make host-port-faults`` caught
13 of 13 faults at the release commit. The record of the run is "Run 050: release 1.6".

``make layer-check RELEASE=1.5`` found all 42 layers of run 050's GDS equal to release 1.5's record, so release 1.6
is release 1.5's mask set. Its digests were written from run 050's GDS by ``make release-record RELEASE=1.6
RELEASE_RUN=050`` and ``make layer-record RELEASE=1.6 RELEASE_RUN=050``. The power over the new window is 41.701 mW
at the typical corner, as over the old one. The kit's extra rules passed on run 050's GDS.

.. include:: releases/1.6.digests
   :literal:

11. Release 1.7
===============

Release 1.7 is commit ``484f417``. It holds release 1.6's RTL, constraints and flow, the testbench's test of all three
result banks (run 049), and corrected passages of the specification (sections 3.1 and 6.4), the interface description
(sections 4.2 and 6) and the integration notes (section 5.2) on a ``CLEAR`` during the clearing pass and on host
accesses at a core reset. Run 051 built it on 2026-12-25 from a clean checkout inside the project folder with an empty
build folder, with ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` and ``make handoff`` on 8 flow threads, on an
AMD EPYC with 15 cores. The sign-off (version 1.6d) gave SIGNOFF PASS with 29 checks, the lock and the power goal
included, and its mutant figures are 29 of 30 and 18 of 20. Every project check after it passed, the hand-off wrote
and checked every view, and ``make host-port-faults`` caught 13 of 13 faults at the release commit. ``make
release-versions`` read the same five versions as for release 1.1 (section 3.2). The record of the run is "Run 051:
release 1.7".

``make layer-check RELEASE=1.6`` found all 42 layers of run 051's GDS equal to release 1.6's record, so release 1.7
is release 1.6's mask set. Its digests were written from run 051's GDS by ``make release-record RELEASE=1.7
RELEASE_RUN=051`` and ``make layer-record RELEASE=1.7 RELEASE_RUN=051``. The density and extra rules were not run
again on the equal layers.

.. include:: releases/1.7.digests
   :literal:
