.. ============================================================================
.. 024-release.rst
.. Release run of mannar_dif 1.2
.. ============================================================================

==============================
Run 024: release 1.2
==============================

Release 1.2 is commit 23d80b6. It was cloned into a fresh checkout inside the project's folder, with an empty build
folder, and built in full with the two commands below, one after the other, on 8 flow threads, on an AMD EPYC with 15
cores. The run started at 07:15:33 UTC and ended at 08:52:49 UTC, 97 minutes in all, while other runs shared the
machine::

   make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record
   make handoff FLOW_THREADS=8

``make signoff`` rebuilt release 1.1 and signed it off with ``signoff/mannar_dif.toml``, made the switch-done ECO on
it and signed that off with ``signoff/mannar_dif_eco.toml``, both with ``--record``, and ran the project's own checks
on the ECO's layout. The hand-off was written from the ECO's database.

Release 1.1 rebuilt
===================

The flow repeated run 020 and run 023 stage by stage (``make stage-figures``: the same figures from synthesis to
detailed routing). Its sign-off passed as a block, without the density rules::

   SIGNOFF PASS mannar_dif: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Switch-done ECO
===============

The start's base layers matched release 1.1's digests, the netlist script took 26 spares, and the held-net route needed
a second session::

   BASE CHECK PASSED: release 1.1, 23 layers below Metal1 unchanged
   NETLIST fanout: decode (u_axil.state\[6\]) had 9 loads, spare_g077_buf now drives 2 of them
   NETLIST spares used: 26; changed nets: 60
   ECO route again: releasing _077733_, _077790_, ctl_addr\[0\], held nets in 6 routing violations
   ECO nets rerouted: 60 of 63 changed; route 33 s, session 50 s
   ECO detailed routing violations: 0; antenna violations: 0
   PASS held_wires: 74004 nets identical to the start, 63 rerouted nets changed
   BASE CHECK PASSED: release 1.1, 23 layers below Metal1 unchanged

The first session left six shorts on Metal2, where held wires of three nets of the host interface pass over the pins of
spare cells that the change now uses (``spare_g077``). The held nets were released and routed with the changed nets in
the second session, which routed clean. The route lists 63 nets: the 60 that the script changed (17 taps, the reset of
``CLK_SEL``, 29 new nets and 13 tie nets that the spares left) and the 3 released nets, ``_077733_``, ``_077790_`` and
``ctl_addr[0]``. Three of the tie nets lost every load and carry no wire. No antenna repair was needed, so no spare
diode was used. The second base check ran on the ECO's own filled GDS.

The ECO's sign-off compared the final netlist with the patched RTL's synthesis, kept the clock tree, placement, base
layers, pins, pin order, outline and TopVia1 to TopMetal2 of the rebuilt release 1.1, and ran the patched bench on the
RTL and on both netlists::

   PASS  equiv        6 of 6 items passed, 199 s
   PASS  frozen       10 of 10 items passed, 312 s
   PASS  gatesim      24 of 24 items passed, 494 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mannar_dif_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The figures ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are all 0 and ``nets_rerouted``
is 63, the goal. Every check passed; the bench's runs took 46 s together, over the 40 s that the command advises.

Masks
=====

``make mask-diff`` compared every one of the 42 layers of the ECO's GDS with the rebuilt release 1.1. Thirteen changed,
all of them Metal1 to Metal5, their fill and Via1 to Via4; the list of releases gives them with their shape counts.

Own checks and hand-off
=======================

The own checks ran on the ECO's database, SPEF and netlist, and the hand-off checks on the views written from them.

=========================================  =======================  =======================
Figure                                     Run 020 (release 1.1)    Run 024 (release 1.2)
=========================================  =======================  =======================
setup, cellular / general / shift (ns)     +0.254 / +0.523 /        +0.254 / +0.515 /
                                           +1.947                   +1.946
hold, cellular / general / shift (ns)      +0.116 / +0.116 /        +0.116 / +0.116 /
                                           +0.094                   +0.093
insertion from clk_a / clk_b (ns)          2.175 / 2.178            2.175 / 2.178
skew at 7,455 core sinks (ns)              0.520                    0.520
shortest phase, slow / typ / fast (ns)     4.043 / 4.051 / 4.058    4.043 / 4.051 / 4.058
worst distortion, slow (ps)                26.3 / 32.9              26.3 / 32.9
east hold, general, fast (ns)              +0.194                   +0.194
switch test                                21,447 cycles            21,898 cycles, SWITCH_DONE
                                                                    checked after each switch
power, typical (mW)                        43.68                    43.69
static drop                                0.041%                   0.041%
coverage, lines / branches                 99.09% / 98.59%          99.09% / 98.61%
mutants, all / control                     93.3% / 80%              93.3% / 80%
scan shift, 8 chains                       pass                     pass
four-state outputs                         5 groups clean           5 groups clean
constraint read-back, 12 slacks            within 0.1 ps            within 0.2 ps
east window, smallest margin (ns)          0.326                    0.326
spares used                                0                        26
=========================================  =======================  =======================

The worst general-mode path, a recovery check of the clock switch's reset into ``u_clock_switch.u_enable_a``, lost 8
ps, because new wires of the ECO pass beside two of its nets: their extracted load rose by 0.7 and 0.2 fF, and no cell
on the path changed. The spare map of the
hand-off marks the 26 spares as used. The switch test results were written again from this run
(``make switch-report SWITCH_RUN=024``).

Not run in this record: the kit's extra DRC rules and density rules, which ran once on this layout in runs 025 and 026.
