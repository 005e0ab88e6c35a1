.. ============================================================================
.. 043-release-stop.rst
.. First release run with release 1.3's pin nets, stopped
.. ============================================================================

==============================================
Run 043: release run stopped at routing
==============================================

Run 043 was the first release run of the pin nets and the new clock-gate branch, at commit 3c1e5c2, from a clean
checkout with an empty build folder, with ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record``. It stopped in the
detailed-routing stage, 25 minutes in, and no sign-off ran.

Detailed routing reached 0 violations, the antenna check then found 14 nets over the ratio, ``repair_antennas``
added 25 diodes, and the second route ended with 0 violations and no antenna violation. The stage then failed,
because one net was unrouted::

   ROUTE detailed routing violations: 0
   Error: route.tcl, 161 route: 0 violations, or nets left unrouted
   [WARNING ODB-0232] Net scan_out[3] is not routed.

``scan_out[3]``'s pin net had kept its recorded wiring through the first route. A scratch session on the same globally
routed database, with the wiring checked after each step, found it gone after ``repair_antennas``, although the net
broke no antenna rule and got no diode. The router does not route a fixed net, so the second route left it open.
The detailed-routing stage and the ECO round (which destroys every wire before its full route) now lay the recorded
wiring again before each route (commit 4c0e885).

The changed detailed-routing stage was then run on a copy of run 043's globally routed database, on 6 threads: it
laid the wiring again after its antenna round (25 diodes), ended with 0 violations and every net routed, and an
abstract LEF of the result, given its figures by ``scripts/handoff/lef_antenna.tcl``, passed ``scripts/pins/lef_pins.py``::

   LEF PINS 202 of 202 pins equal the record, 202 of 202 within the antenna bounds

Up to the global route run 043 gave these figures, which run 044 repeated exactly.

=========================================  ==============================================================
Stage                                      Figure
=========================================  ==============================================================
pin stage                                  202 pins, 206 port-cell sites and 212 pieces of fixed wiring held
tree stage                                 4 clock port cells placed as recorded
repair stage                               203 port cells placed as recorded, 4 given their masters back
global route, cellular                     setup -0.06 ns, hold +0.10 ns (run 038: -0.06 / +0.12 ns)
=========================================  ==============================================================
