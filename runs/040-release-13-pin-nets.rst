.. ============================================================================
.. 040-release-13-pin-nets.rst
.. Release 1.3 rebuilt, and the record of its pin nets
.. ============================================================================

=============================================
Run 040: release 1.3's pin nets, recorded
=============================================

Release 1.4 must keep release 1.3's antenna figures on every pin as bounds, and run 039 showed that routing the pin
nets afresh cannot meet them: release 1.3's route split many pin runs between layers, and on 32 pins its figure on the
pin's own layer is smaller than the band between the die edge and the core. Run 040 rebuilt release 1.3's layout and
recorded each pin net as it stands there, so that the flow can lay release 1.4's pin nets the same way.

Rebuild
=======

Release 1.3 is a metal-only ECO of release 1.2, itself an ECO of release 1.1, which routed 63 and 32 nets again.
Release 1.1's layout was taken as the holder of release 1.3's pin nets, which the record below confirms: its pin nets
give release 1.3's antenna figures exactly, so neither ECO changed them. It was rebuilt in a clean clone at commit 0cdb301 with ``make build/flow/results/6_final.gds
FLOW_THREADS=8`` (57 minutes on an AMD EPYC with 15 cores), and ``make base-check RELEASE=1.1`` gave release 1.1's
digests on all 23 base layers::

   23 passed, 0 failed
   BASE CHECK PASSED: release 1.1, 23 layers below Metal1 unchanged

Record
======

``make pin-net-record RELEASE=1.3 RELEASE_RUN=040 PIN_DB=<rebuilt 6_final.odb>`` wrote ``doc/releases/1.3.pinnets``
with ``scripts/pins/pin_net_record.tcl``: for each of the 202 signal pins its net, every cell on it (instance, master,
origin, orientation, pin) and its wiring in the order of odb's wire decoder. The target takes the record only when an
abstract LEF of the same database, given its antenna figures by the hand-off's ``scripts/handoff/lef_antenna.tcl``,
equals ``doc/releases/1.3.antenna`` on every line::

   PIN NETS 202 pin nets written to build/release/pins/1.3.pinnets
   LEF PINS antenna record written: build/release/pins/rebuilt.antenna, 202 signal pins, 1215 figures
   PIN NETS the rebuilt pin nets give release 1.3's antenna figures on every pin

The same target on run 038's layout (``RELEASE_DOC`` pointed at a scratch copy of the antenna record) failed at the
comparison, starting with ``clk_fwd``'s Via2 area (0.1083 against 0.0361 um2), and wrote no record.

The record holds these cells on the pin nets.

=====================================  =====  ==============================================================
Master                                 Cells  Pins
=====================================  =====  ==============================================================
``sg13g2_buf_1``                       121    most inputs and outputs
``sg13g2_dlygate4sd3_1``               64     inputs whose hold delay cell is the only load
``sg13g2_buf_8``                       7      the four clock inputs, three outputs
``sg13g2_buf_2``, ``sg13g2_buf_4``     6      two of them, with a diode pair each, on ``scan_en``
``sg13g2_antennanp``                   6      ``scan_en``
``sg13g2_tielo``                       2      ``s_axil_bresp[0]``, ``s_axil_rresp[0]``
=====================================  =====  ==============================================================

Four pins (``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``) join no cell and carry only their pin shapes. ``scan_en``
fed three buffers in release 1.3, one of them 600 um from the pin, and six diodes.

Wiring laid as fixed
====================

A copy of run 038's globally routed database (``5_2_antenna.odb``) was given run 038's own final pin-net wiring as
FIXED from such a record (``pin_nets_wire`` of ``flow/pin_nets.tcl``) and routed with the flow's detailed routing on
3 threads. The router kept every FIXED wire exactly, since the record written again from its result equals the input,
and ended with 0 violations after its antenna round. It does not check a fixed net's connections, though: one pin
whose port cell the ECO of run 038 had replaced was left open without a message. ``pin_nets_wire`` therefore first
checks that every recorded cell stands on its net with its master, origin and orientation, and on the same database
it stopped with::

   pin_nets: scan_in[2] has no sg13g2_dlygate4sd3_1/A at 759840 18900 R0 as recorded for hold19935
