.. ============================================================================
.. 028-host-port-eco.rst
.. Host-port ECO made on release 1.2's handed-off layout
.. ============================================================================

==============================================
Run 028: host-port ECO on release 1.2's layout
==============================================

Before the release run, the host-port ECO of release 1.3 (specification section 14.4) was made three times on the
database that run 024 handed off (``eco/layout/eco.odb`` of that run, whose GDS has the file SHA-256 ``e581da1b…``).
Each attempt ran ``make eco-layout ECO=1.3`` with ``ECO_START_DB`` pointed at that database, on an AMD EPYC with 15
cores and 4 OpenROAD threads, while other runs shared the machine. The patched RTL was synthesized once by ``make
eco-synth ECO=1.3``. These are development runs, not a release. They decided the gate set, the choice of spares, a fix
of the route's diode repair and the session limit.

Start
=====

Every attempt passed both start checks: release 1.1's base layers and the record of every layer of release 1.2 (``make
layer-check RELEASE=1.2``, new in this run)::

   BASE CHECK PASSED: release 1.1, 23 layers below Metal1 unchanged
   BASE CHECK PASSED: release 1.2, 42 layers, metal and fill included, unchanged

``make layer-check-fault`` moved one Metal3 shape in a copy of that GDS and saw the check fail on that layer alone::

   FAIL Metal3.drawing 30/0: 1841029 shapes, digest 87e1d97a77dd4980; release 1.2 has 1841029 shapes, digest afa1d0157e58c24b
   PASS layer-check-fault: layer-check fails on Metal3.drawing alone

The refactored netlist script of release 1.2 (``eco/switch_done/netlist.tcl`` with ``eco/spares.tcl`` and
``eco/map_change.tcl``) was run on run 024's start and gave a patched DEF, changed nets, used spares and dont_touch
marks byte-identical to run 024's.

Attempt 1: a clock wire over a spare
====================================

The first mapping had seven gates, four of them multiplexers. The first held-net session stopped on a short between
the new net ``eco_core_gated`` and a held clock net, at the input of ``spare_g070_mux``::

   violation type: Short
       srcs: net:clk_region_l1_1422_net net:eco_core_gated
       bbox = (1415.4200, 1104.8750) - (1415.6200, 1105.1650) on Layer Metal2
   Error: eco_route.tcl, 346 eco_route: a routing violation involves clk_region_l1_1422_net, which is a clock or supply net or none

A Metal2 segment of the clock tree crosses the spare cell, and the route never releases a clock net. The netlist script
now leaves out every spare gate that a clock net crosses on Metal1 or Metal2 (``avoid_clock_wires``). On this
database that leaves out 111 spares.

Attempt 2: slew and equivalence
===============================

With that filter the route needed four sessions: one released the held net ``u_cpower.delay_bwcorr[30]`` from two
Metal2 shorts, and two took spare diodes for antennas on long changed nets. It ended with no routing and no antenna
violation. The second diode session showed a fault of the route: one free diode, ``spare_g080_diode``, was named for
two nets in the same session, so the third session moved it from the first net to the second and a fourth session was
needed::

   ECO route again: spare_g080_diode for the antenna of eco_error_gated
   ECO route again: spare_g080_diode for the antenna of eco_unsettled_access

``flow/eco_route.tcl`` now excludes a diode once it is named in a session, logs the ratios of each violating net with
``check_antennas -verbose``, and the macro allows six sessions instead of four, since a release and a diode can each need
a round after the other.

The sign-off of this layout (``signoff/mannar_dif_eco13.toml``) failed two checks and passed the others that it ran,
bench, gatesim, frozen, slack, clocks, antenna, routing and macros among them::

   FAIL  electrical   25 of 28 items passed, 304 s
         fail slew/cellular/slow_1p08V_125C: 7 pins over; worst spare_g018_mux/S 2.786 ns (at most 2.507)
   FAIL  equiv        5 of 6 items passed, 848 s
         fail registers: 4 of 7493 registers' next states differ from the synthesised netlist:
         u_axil.response_err, u_axil.state[1], u_axil.state[3], u_axil.state[5]

The unsettled term was driven by a ``sg13g2_nor2_1`` over 0.198 pF of wire to gates up to 500 um apart. A spare buffer
now drives it.

The four registers failed because the multiplexers gave the right next state in every reachable state of the one-hot
slave, but not in the codes with two bits set, which the check compares too. The exact forms were found on the slave
alone: its two patched versions were synthesized with Yosys (``synth -run :fine``, which recodes the state one-hot in the
same bit order as the flow), their flops were turned into inputs and outputs (``dffunmap``, ``expose -evert-dff``), and
``sat -prove`` compared each candidate with the new next state. The forms that hold for every code are given in this
table.

==================  ============================================================
Register            Next state with release 1.3
==================  ============================================================
``ctl_req``         ``request_next`` AND ``settled``
``state[1]``        (``request_next`` AND ``settled``) OR (CORE_ACCESS AND NOT
                    ``ctl_done``)
``state[5]``        old OR (unsettled AND ``write``)
``state[3]``        old OR (unsettled AND NOT ``write``)
``response_err``    old OR (unsettled AND NOT CORE_ACCESS)
==================  ============================================================

The last row shows the case that the multiplexer missed: with DECODE and CORE_ACCESS both set, the synthesized mux of
the response error takes the CORE_ACCESS value. The mapping now has twelve gates (specification section 14.4). The
sign-off's equivalence check passed on the patched netlist before routing (``--only equiv`` on a database written by
the netlist script, 44 s)::

   PASS  equiv        6 of 6 items passed, 44 s

Attempt 3
=========

The third attempt took twelve spares and routed in three sessions::

   NETLIST spares used: 12; changed nets: 30
   ECO route again: releasing u_cpower.delay_bwcorr\[30\], held nets in 4 routing violations
   ECO route again: spare_g076_diode for the antenna of eco_read_gated
   ECO antenna: spare_g076_diode joins eco_read_gated, off spare_g076_tielo2_net
   ECO nets rerouted: 31 of 32 changed; route 26 s, session 42 s
   ECO detailed routing violations: 0; antenna violations: 0
   PASS held_wires: 74047 nets identical to the start, 32 rerouted nets changed
   BASE CHECK PASSED: release 1.1, 23 layers below Metal1 unchanged

The route lists 32 nets: the script's 30, the released held net and the diode's tie net. The net ``_077790_``, the old
next state of CORE_ACCESS, lost its only load and carries no wire. OpenROAD's own slew report on the extracted layout
found no pin over the limit.

==============================  =============  =============  =============
Figure                          Attempt 1      Attempt 2      Attempt 3
==============================  =============  =============  =============
gates (spares)                  7              7              12
changed nets                    22             22             30
route sessions                  1, stopped     4              3
spare diodes                    none           3 (one twice)  1
nets rerouted                   n/a            26             32
slew over the limit             n/a            7 pins         none
equivalence                     n/a            4 registers    passed
==============================  =============  =============  =============

The sign-off of attempt 3, with the final testbench and the goal ``nets_rerouted`` at 32, passed every check but the
record, which needs a row of ``runs/signoff.csv`` that only the release run's ``--record`` writes::

   PASS  equiv        6 of 6 items passed, 169 s
   PASS  electrical   28 of 28 items passed, 188 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL mannar_dif_eco13 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Attempts 1 and 2 were signed off with release 1.2's testbench and the host-port RTL, before the testbench patch of
release 1.3 was final. The release run (run 030) made the same ECO from a rebuilt start.
