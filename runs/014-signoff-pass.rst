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
output ``vid_user[1]`` in the general mode at the fast corner, against the output budget of -0.5 ns. Both are shown
under Worst paths below.

What the run did not check: the kit's extra DRC rules (``[decks] extra_rules = false``) and metal density, which the
command's notes list as not run, and the inside of the SRAMs, which are the kit's black boxes. The static drop rests on
the feed points of section 11.3 of the specification. Power leaves out glitches, because the activity comes from a
simulation without cell delays.

The sign-off command reads antennas from the database. As a further probe, a temporary copy of the kit's KLayout antenna
deck ran on the run's GDS (16 minutes), with diodes given no credit where only a higher metal joins them to the gate. It
reported no marker in any of its rules. The copy is not part of the repository.

Worst paths
===========

The paths below come from the sign-off's reports of this run (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in its
output folder), summarized by ``scripts/timing/path_summary.py``. Each mode is shown at its worst corner, slow for
setup and fast for hold. Register names drop the synthesis suffix (``$_DFFE_PN0P_`` and the like). The clock columns
give the propagated clock at the launching and the capturing pin.

========  ========  ==========  =====================================  ====================================  ==============================
Mode      Check     Slack (ns)  Start                                  End                                   Clock at launch / capture (ns)
========  ========  ==========  =====================================  ====================================  ==============================
cellular  setup     +0.484      ``u_cpower.held_last``                 ``u_cpower.drain_count[2]``           2.027 / 9.903
cellular  setup     +0.504      ``u_cpower.held_last``                 ``u_cpower.drain_count[1]``           2.027 / 9.903
cellular  setup     +0.527      ``u_trace.point_bank``                 ``u_trace.write_high[8]``             2.123 / 9.824
general   recovery  +0.870      ``u_clock_switch.u_reset_a.u_sync.q``  ``u_clock_switch.u_enable_a.stage1``  0.134 / 4.277
shift     setup     +2.060      ``u_clock_switch.u_enable_a.q``        ``u_clock_switch.u_gate_a`` GATE      4.298 / 8.259
cellular  hold      +0.113      ``u_fir.coef_write_data[11]``          ``u_fir.u_coef`` SRAM data input      0.795 / 0.835
cellular  hold      +0.116      ``u_fir.history_write_data[31]``       ``u_fir.u_hist0`` SRAM data input     0.794 / 0.820
general   hold      +0.032      ``u_output.vid_user[1]``               port ``vid_user[1]``                  0.815 / 1.073
general   hold      +0.113      ``u_fir.coef_write_data[11]``          ``u_fir.u_coef`` SRAM data input      0.801 / 0.842
shift     hold      +0.071      port ``scan_in[7]``                    ``u_bridge.ctl_rdata[16]`` SCD        port / 1.125
shift     hold      +0.100      port ``if_tdata[5]``                   ``u_input.beat_data[5]``              port / 1.423
========  ========  ==========  =====================================  ====================================  ==============================

The largest stages of the worst setup path are ``sg13g2_a21oi_1`` (0.754 ns), ``sg13g2_nor2_2`` (0.643 ns) and the
launching flop's clock-to-output (0.485 ns). It is the drain counter's next-state logic of ``channel_power``, and the
next worst path, the trace store's bank select into its write register, has a 0.480 ns inverter and a 0.445 ns buffer
on the fanout of ``point_bank``. In the general mode the worst setup check is the recovery of the clock switch's
enable flop after the switch's reset synchronizer, because the functional paths have 1.862 ns more period there. In the
shift mode it is the enable into the clock gate of ``clk_a``, which shift does not use.

Trace read-modify-write
-----------------------

A trace update reads its pair of 512x32 SRAMs, registers the read data, computes the max hold or average into the
write registers and writes the pair. ``scripts/timing/trace_paths.tcl`` reported the worst path of each step on this
run's database, with the sign-off's slow extraction and the cellular constraints. The worst path into the write registers
starts at the bank select ``point_bank`` (+0.527 ns, as in the sign-off's report above), and the worst from the read
data registers has +1.419 ns.

==========================  ========  ============================================  ===========================================
Step                        Slack     Path                                          Largest stages
==========================  ========  ============================================  ===========================================
read, SRAM to register      +0.709    ``u_trace_o0`` A_DOUT[3] to ``data_low[3]``   SRAM clock to output 6.811 ns
modify, register to write   +1.419    ``data_low[42]`` to ``write_low[11]``         o21ai_1 0.553, o21ai_1 0.486, a21o_1 0.392
write, register to SRAM     +6.252    ``write_low[4]`` to ``u_trace_e0`` A_DIN[4]   two hold delay cells, 0.824 and 0.779 ns
==========================  ========  ============================================  ===========================================

The read step is the one that binds. Its SRAM clock arrives at 2.009 ns against 9.893 ns at the capturing register, so
the register clock's later arrival adds about 0.02 ns to the period that the SRAM's access time uses.

East hold at ``vid_user[1]``
----------------------------

In the general mode the east neighbor needs each ``vid_*`` output to hold for 0.5 ns after ``clk_fwd`` at the pins.
``clk_fwd`` leaves the tree at the same leaf level as the output registers and passes its own buffer and the output
buffer, so it reaches its pin 0.258 ns after the register's clock (0.815 against 1.073 ns). With 0.050 ns of hold
uncertainty less 0.104 ns of reconvergence credit, the data must arrive 0.704 ns after the register's clock. It arrives
0.736 ns after it: 0.159 ns of clock to output, 0.498 ns in two ``sg13g2_dlygate4sd3_1`` and 0.077 ns in the output
buffer. That leaves the 32 ps.

The flow places three delay cells ahead of each east output buffer (``flow/repair.tcl``), but ``vid_user[1]`` has only
two: ``east_hold_78`` is in the database after repair (``4_2_repair.odb``) and gone after global routing
(``5_1_grt.odb``), whose setup repair may remove buffers (``unbuffer``) in a session with both corners, where ``clk_fwd``
carries the slow corner's latency. The other 26 east outputs keep all three. The third cell would add about 0.25 ns of
hold at the fast corner and cost about 0.6 ns of setup at the slow one, where the east outputs have 1.704 ns (cellular)
and 2.716 ns (general) of setup slack; no register-to-register path shares these cells. Marking the ``east_hold_*``
cells ``dont_touch`` before the later repairs would keep them. The signed-off layout is not changed for it.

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
