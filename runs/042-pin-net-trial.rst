.. ============================================================================
.. 042-pin-net-trial.rst
.. Trial layouts with the pin nets of release 1.3
.. ============================================================================

===========================================
Run 042: trial layouts with recorded pins
===========================================

Run 042 built release 1.4's layout up to detailed routing with the pin nets laid from release 1.3's record (run 040),
to find what the flow needs before a release run. It ran in scratch clones of the working tree on 8 flow threads, on
an AMD EPYC with 15 cores, first with run 038's own pin-net record as a stand-in (to the tree stage), then with
release 1.3's (to detailed routing). Neither layout was signed off.

Findings
========

Each finding is given with the change that it caused in ``flow/pin_nets.tcl`` and the stages that call it.

==================================================  ==============================================================
Finding                                             Change
==================================================  ==============================================================
odb names the fixed placement status FIRM           port cells are placed FIRM
a dont_touch port cell stopped the tree builder     clock port cells stay free at the tree stage and no port cell
(ODB-0370), the east hold delays, and               is marked dont_touch; the pin nets are, and a port cell that a
repair_design (RSZ-3006, on a net ending at an      repair resizes gets its recorded master back before
output port cell)                                   legalization (four scan_in cells at the repair stage)
buffer_ports gives clk_fwd a buffer of its own      clk_fwd's recorded cell is that buffer, placed at the repair
behind the tree's clk_fwd driver                    stage like every data port's
scan_en and test_mode drove two fanout buffers      such an input first gets a port cell of its own
each before the repair stage, so buffer_ports
passed over them
release 1.3's antenna repair put diodes against     the recorded cells keep no padding of their own
scan_en's buffers, which failed the padding check
detailed routing stood at 69 to 76 violations, 68   the fixed Metal1 and Metal2 wiring inside the core is held by
of them Metal2 shorts: 237 cells of 60 pin nets     hard blockages from the pin stage to the fill stage
stood under the fixed wiring, where their own nets
could not reach them
==================================================  ==============================================================

Detailed routing of the second layout was stopped in its stubborn-tile passes, with the violations unchanged for
five passes. A scratch script that lays the recorded wiring on a probe net and looks for cells under its Metal1 and
Metal2 shapes found those 237 cells on the second layout's globally routed database, and none on the placed database
of the first release attempt (run 043)::

   UNDER shapes 1013 hits 0 ports 0
