.. ============================================================================
.. 021-trial-eco.rst
.. Trial ECO of release 1.1 on spare cells
.. ============================================================================

====================================
Run 021: trial ECO of release 1.1
====================================

Run 021 made a change of no function on release 1.1's layout, with the ECO stage of specification section 14.2, and
signed it off with its own configuration. It ran on this machine (AMD EPYC, 15 cores) with 4 threads, from the final
database, DEF and SPEF of run 020, and is not a release.

::

   make eco-trial ECO_START_DB=<run 020>/build/flow/results/6_final.odb
   signoff run signoff/mannar_dif_eco.toml -D release=<run 020>/build/flow/results -D eco=build/eco_trial \
       --out build/signoff/mannar_dif_eco --record -j 4

Change
======

The stage first checked the start's base layers against release 1.1's digests (23 passed). The trial then took the
two inverters of the nearest spare group with both free into a net with margin, and put them in series::

   TRIAL nets with over 1.0 ns of setup and 0.3 ns of hold slack at both corners: 1252
   TRIAL net _025938_: _219381_/Y to u_detect.product\[6\]$_DFFE_PN0P_/D, spare_g059, 6.5 um from the net's middle
   TRIAL slack (ns): setup 3.665 slow, 6.173 fast; hold 0.836 slow, 0.304 fast
   TRIAL changed nets: _025938_, eco_trial_inverted, eco_trial_restored, spare_g059_tielo0_net

Held-net route
==============

Every other net was held as special wiring in a scratch session from the DEF, and only the four changed nets were
routed. No antenna repair was needed, so neither a layer change nor the group's diode was used::

   ECO held nets: 73422, as special wires after 16 s; changed nets: 4
   ECO nets rerouted: 4 of 4 changed; route 18 s, session 35 s
   ECO detailed routing violations: 0; antenna violations: 0
   PASS held_wires: 74036 nets identical to the start, 4 rerouted nets changed

The whole ``eco-trial`` target, with the base-layer check and the fill of the new GDS, took about 6 minutes, of which
the route took 18 s, against 70 minutes for release 1.0's full reroute.

Sign-off
========

The ECO's sign-off compared the result with run 020's database under ``[frozen]``::

   PASS  frozen       11 of 11 items passed, 300 s
   PASS  goals        6 of 6 items passed, 0 s
   OPEN  drc          3 of 4 items passed, 1382 s
   SIGNOFF OPEN mannar_dif_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The frozen figures are ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 4, the nets that the ECO changed, with no change to the logic, clock tree, placement, base layers,
pins, pin order, outline or TopMetal1 and TopMetal2 with their vias. Setup (+0.254 ns) and hold (+0.094 ns) equal run
020's. The one open item is the TopMetal2 density of the release (TM2.c). The record check had no row for this
configuration, so the run wrote it (``--record``).

What the run did not show: the jumper and spare-diode antenna repairs, which no changed net needed, and a change of
function, which needs its netlist patch synthesized from new RTL.
