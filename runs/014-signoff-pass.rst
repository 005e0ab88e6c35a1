.. ============================================================================
.. 014-signoff-pass.rst
.. Sign-off run that passed every check
.. ============================================================================

=====================================================
Run 014: sign-off pass
=====================================================

Run 013 missed only the slew at one trace SRAM's read enable, on a 450 um wire that global routes had shown within the
flow's margin (see its record). The frozen RTL (commit ee94a32) went through the flow of commit 663dc9b from global
placement on, from the synthesis and floorplan of run 013, which that commit does not change. Then
``signoff run signoff/mannar_dif.toml --record`` ran every check with an empty pending list.

Changes
=======

The placement step now buffers every SRAM input whose driver lies more than 200 um away, as it already buffered pins
whose net lies beyond the macro's far edge. The log of the step::

   PLACE SRAM pins buffered at the macro: 16 outputs, 197 inputs

The ECO stage counts the Liberty slew and capacitance violations at 20% margin on the extracted routed design, and
found none, so no round ran::

   ECO 5_3_route: 0 slew violations at the flow's margins
   ECO 5_3_route: 0 capacitance violations at the flow's margins
   ECO not needed: the routed design meets setup, hold and the electrical limits with margin

The buffers also gave the routed design more slack than run 013 had.

========================================  =============  =============
Routed design, flow extraction            Run 013        Run 014
========================================  =============  =============
setup, slow / fast (ns)                   0.642 / 2.601  0.723 / 2.648
hold, slow / fast (ns)                    0.185 / 0.085  0.334 / 0.134
Liberty slew violations at 20% margin     4              0
cells (without fill)                      73,122         73,218
utilization                               58.4%          58.4%
========================================  =============  =============

Sign-off
========

::

   PASS  electrical   28 of 28 items passed, 106 s
   PASS  slack        57 of 57 items passed, 120 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  lvs          13 of 13 items passed, 784 s
   PASS  drc          3 of 3 items passed, 794 s
   SIGNOFF PASS mannar_dif: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv`` rather than comparing with it.

============================  ==========================  ==========================
Check                         Run 013                     Run 014
============================  ==========================  ==========================
setup, worst mode and corner  +0.416 ns                   +0.484 ns
hold, worst mode and corner   +0.043 ns                   +0.032 ns
worst SRAM input slew, slow   0.6055 ns (limit 0.5952)    0.4759 ns
worst SRAM output load, slow  52.9 fF (limit 64)          55.4 fF
static drop, worst rail       0.038%                      0.038%
power, sustained sweep        42.26 mW                    42.26 mW
everything else               pass                        pass
============================  ==========================  ==========================

The worst setup path runs inside ``channel_power`` in the cellular mode at the slow corner. The worst hold is the east
output ``vid_user[1]`` in the general mode at the fast corner, against the output budget of -0.5 ns.

What the run did not check: the kit's extra DRC rules (``[decks] extra_rules = false``) and metal density, which the
command's notes list as not run, and the inside of the SRAMs, which are the kit's black boxes. The static drop rests on
the feed points of section 11.3 of the specification. Power leaves out glitches, because the activity comes from a
simulation without cell delays.

The sign-off command reads antennas from the database. As a further probe, a temporary copy of the kit's KLayout antenna
deck ran on the run's GDS (16 minutes), with diodes given no credit where only a higher metal joins them to the gate. It
reported no marker in any of its rules. The copy is not part of the repository.

Own checks
==========

The project's own checks ran on the final database, its SPEF and the final netlist of this run. The switch output's
arrival is printed by the insertion script for the record; its 0.65 ns is a budget of the plan, not a limit, and the
tree below it leaves the total within 2.7 ns.

===========================================  ==============================  ==============
Check                                        Result                          Limit
===========================================  ==============================  ==============
insertion from ``clk_a`` / ``clk_b``         2.254 / 2.268 ns                2.7 ns
insertion difference                         0.014 ns                        0.3 ns
switch output from ``clk_a`` / ``clk_b``     0.663 / 0.677 ns                0.65 ns, plan
skew over 7,295 core sinks                   0.487 ns                        0.6 ns
core-clock phase, slow / typ / fast          4.006 / 4.032 / 4.041 ns        4.0 ns
scan shift, chains 0 to 7                    1,039 to 1,040 flops, and 181   pass
control outputs after reset (4-state)        5 port groups without X or Z    pass
hand-off Liberty views, 2 modes x 3 corners  model check passed              pass
===========================================  ==============================  ==============

Repeat from a clean checkout
============================

Run 015 was ``make signoff`` in a fresh clone of commit 10cbdb1, whose flow is that of run 014, with an empty build
folder (60 minutes on 8 threads, beside other jobs). The ECO stage again found no violation, and the command gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mannar_dif: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check found all 18 figures equal to run 014's, so the rebuilt layout is the same. The lock check had
nothing to compare, because the clone lay outside the project's folder. The own checks that ``make signoff`` runs
afterwards passed with the figures of the table above.
