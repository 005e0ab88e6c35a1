.. ============================================================================
.. design_review.rst
.. Faults found in the plan and the runs that cover them
.. ============================================================================

========================
Mannar-DIF design review
========================

1. Scope
========

The plan was reviewed twice before design work, each time by reviewers who had only the requirements and the plan, and
who worked concrete cases through it. The first review found R1 to R12, the second S1 to S6. The ECO provision of
release 1.1 was reviewed once more and found E1 to E5, the switch-done ECO of release 1.2 F1 to F3, and the host-port
ECO of release 1.3 G1 to G5, the power recovery of release 1.4 H1 to H4, and the repairs of release 1.5 J1 to J8. Every row below was fixed in the specification. The last column names the testbench run
(``test=...``), the script or the sign-off check that covers the row.

2. First review
===============

The first review found these faults.

====  ========  ==============================================================  ==============================================================  ==============================================
ID    Severity  Failing case                                                    Fix                                                             Covered by
====  ========  ==============================================================  ==============================================================  ==============================================
R1    serious   At 122.88 MHz the half period is 4.069 ns. An OR2 cell in the   The gated clocks and the test multiplexer are combined by       ``scripts/clock/pulse.tcl`` at every corner,
                clock path falls 80 ps slower than it rises at the slow         inverting stages whose errors cancel. 40 ps of duty-cycle       ``test=switch`` (``core_pulse_min_ns``) on RTL
                corner, so the low phase of the core clock is 3.99 ns in every  distortion is budgeted from each pin to every sink and to       and both netlists
                cycle, under the 4.0 ns limit.                                  ``clk_fwd``.
R2    serious   The first insertion split left no derate and gave the tree      Switch 0.65, trunk 0.45 (three ``sg13g2_buf_16``), tree 1.25,   ``scripts/clock/insertion.tcl`` on the trial
                1.0 ns for sinks 1,545 um away in five fanout-8 levels; 5%      derate 0.12, reserve 0.23 ns, confirmed by a trial tree.        tree and every routed run
                late derate on 2.6 ns gives 2.73 ns against the 2.7 ns cap.
R3    serious   Four macros on the south edge need 2,073 um against a core      ``u_coef`` moves to the west edge above ``u_hist0``, facing     ``scripts/flow_check`` in CI, placement in
                2,047 um wide, with no gap for the 19 scan pins.                its pins. East pins sit above the odd trace pair.               ``signoff run --early``
R4    serious   In the general mode, ``rst_ctrl_n`` alone reset ``CLK_SEL`` to  The switch and ``CLK_SEL`` reset only with both pins low. A     ``test=general`` (control reset in mid-sweep),
                A and moved the core clock under a stream launched on B; a      ``CLK_SEL`` write is checked by the core and refused while a    ``test=switch`` (write during a sweep)
                ``CLK_SEL`` write during a sweep did the same.                  sweep is active or armed.
R5    serious   An overrun beat with ``bucket_last`` at C = 4 and one-sample    Only an overrun beat's data is dropped. Its markers are merged  ``test=overrun``
                buckets was dropped whole, so every later point moved one       into the output in progress.
                index down.
R6    serious   With back-to-back sweeps the last outputs of a sweep met the    Settings are copied into one of two banks at each sweep start,  ``test=backtoback``
                next sweep's settings in the video filter and channel power.    and a bank bit travels with every sample.
R7    serious   A host read of a point's low word before an update and of its   A low-word read takes both words and holds the high word for    ``test=hostread``
                high word after it returned a value that was never stored.      the next high-word read of that point.
R8    serious   A segment of 400 bins at -10 dBFS sums to about 2^52 and a      The shared log converter takes 64 bits, and the bucket sum      ``test=fullscale``
                bucket of 30,000 samples to 2^62, past a 48-bit log input.      is 64 bits.
R9    serious   A lower adjacent channel ahead of its main channel had no       A 64 x 16 result file, and verdicts in a pass after the last    ``test=cpower``
                stored power when the main channel completed.                   bin.
R10   serious   Eight chains within 10% of their mean need the control domain   Chains 0 to 6 hold the core domain, balanced within 10%.        ``scripts/flow_check``, shift simulation
                to hold an eighth of the flops. It holds about 150.             Chain 7 holds the control domain.                               through every chain
R11   minor     The SRAM inputs need up to 1.05 ns of hold at the slow corner,  About 0.5 ns of hold delay budgeted on SRAM inputs, SRAM        hold at slow and fast corners in
                about 1.2 ns at a slow clock edge, against 0.9 ns planned.      clocks 0.3 ns early.                                            ``signoff run``, every mode
R12   minor     ``rst_core_n`` falling just after an SRAM write edge cleared    SRAM enables and write enables come from flops without an       ``test=resets``
                the enable flops inside the macro's hold window.                asynchronous reset, cleared by a synchronized reset.
====  ========  ==============================================================  ==============================================================  ==============================================

3. Second review
================

The second review found these faults. They were fixed in the specification before the RTL was written.

====  ========  ==============================================================  ==============================================================  ===================================
ID    Severity  Failing case                                                    Fix                                                             Covered by
====  ========  ==============================================================  ==============================================================  ===================================
S1    serious   Channel power added undivided bucket sums. A full-scale tone    Each bucket's sum is divided by its count through an            ``test=fullscale``, ``test=cpower``
                over 30,000-sample buckets and 1,024 bins reaches 2^70.9 and    interpolated reciprocal, so a bin contributes its mean power
                wraps the 64-bit accumulator, and the result grew with dwell    (below 2^48), and a segment of 1,024 bins stays below 2^58.
                time.                                                           Buckets are at most 65,535 samples.
S2    serious   Two alternating banks brought back the settings of the sweep    The host writes shadow registers, which are copied into the     ``test=backtoback``
                before last on every second sweep, so a setting written once    sweep's bank at each sweep start.
                held only for one sweep.
S3    serious   A core reset cleared the address and data flops of an SRAM at   Every flop that drives an SRAM input has no asynchronous        ``test=resets``
                once while the write enable stayed high, so the next edge       reset. Enables are cleared by a reset synchronized in
                wrote zero to word 0, or a word changed inside the hold         assertion and release, and address and data hold.
                window.
S4    serious   Overlapping ACLR and mask segments needed one bin added to      The ACLR list (entries 0 to 31) and the mask list (32 to 63)    ``test=cpower``
                several segments at the bin rate, which an engine walking one   are walked side by side, each with its own accumulator and a
                table in order could not do.                                    loaded next entry. An ordering error is flagged.
S5    serious   The first outputs of a sweep were filtered from the previous    Taps older than the sweep's first sample are zero, and the      ``test=backtoback``
                sweep's samples, another clock's samples, or random SRAM        video filter loads the sweep's first value.
                contents after power-up.
S6    serious   Two consecutive samples with ``bucket_last``, the second an     An output carries a count of merged bucket ends, and the point  ``test=overrun``
                overrun, merged into one bit, so the point index advanced       index advances by it. Skipped points keep their contents.
                once instead of twice.
====  ========  ==============================================================  ==============================================================  ===================================

4. Review of the ECO provision
==============================

The ECO provision of release 1.1 (spare cells, an ECO stage that routes only the changed nets, and the base-layer
record) was reviewed once by a reviewer who had the requirements, the whole plan and the released project. It found these faults,
which were fixed in the specification, and minor ones that were taken into it: groups within about 150 um of every
cell take 1.5% to 2.5% of the area, a metal-only change cannot add a diode so every group carries one, groups keep out
of the clock switch and the east output registers, release 1.1 is a new layout that must meet every figure again, and
the block's metal density was never checked.

====  ========  ==============================================================  ==============================================================  ==============================================
ID    Severity  Failing case                                                    Fix                                                             Covered by
====  ========  ==============================================================  ==============================================================  ==============================================
E1    serious   A floorplan that computes the die from the cell area over 0.53  The die is a fixed figure. Spares come after scan stitching     sign-off goal on the die; ``make flow-check``
                grows by a row once spares of 1% are added, past the locked     and global placement, keep their own ties (at most 8 loads      (spare area, reach, keep-outs, chains) and
                3,037,100 um2. Tie repair turns each group's two ties into      each), and are plain flops.                                     ``make floorplan-check-fault``; sign-off
                about 25 cells, and scan replacement makes spare flops scan                                                                     structure check, run 020
                flops that no chain takes.
E2    serious   Routing an ECO of 36 nets incrementally rewrote all 37 clock    Unchanged nets are held as special wiring in a separate         trial ECO of run 021: ``eco/held_wires.py``
                trunk and tree nets and left 26, then 3, open, so the ECO       routing session, and the new wiring is joined back in. The      and ``make eco-route-fault``,
                stage rerouted every net and would reopen the signed-off        ECO's sign-off keeps the base layers, clock tree, pins and      ``nets_rerouted`` goal of 4 in
                phase, hold and skew.                                           outline under ``[frozen]``.                                     ``signoff/mannar_dif_eco.toml``
E3    serious   A spare flop with its clock pin tied has no place on the hand-  Spare flops join their domain's clock net before the tree is    ``scripts/clock/insertion.tcl``, ``pulse.tcl``
                built tree, whose leaves are full at the fanout limit of 8;     built, so each gets a balanced leaf.                            and ``distortion.tcl`` with the 166 spare
                joining higher up clocks it about 0.3 ns early.                                                                                 flops counted as sinks, run 020
E4    serious   An ECO register driving an SRAM input needs up to 1.05 ns of    Every group has two delay cells, and groups within 80 um of an  the spare map of the hand-off
                hold, and a spare ``buf_1`` gives 0.04 to 0.10 ns at the fast   SRAM pin edge four more.                                        (``mannar_dif.spares.txt``), run 020
                corner, so an 8-bit path would take more than a dozen groups.
E5    serious   The ECO's base-layer check compares a rebuilt start with its    The list of releases gives tool and kit versions and a digest   ``make base-check`` in ``eco-layout``, seen to
                ECO. If the tools or the kit change between a release and its   of each GDS layer below Metal1, and a metal-only ECO stops      fail by ``make base-check-fault``;
                ECO, the rebuild differs from the masks already made while      unless its start has the same digests.                          ``doc/releases.rst``
                every check passes.
====  ========  ==============================================================  ==============================================================  ==============================================

5. Review of the switch-done ECO
================================

The switch-done interrupt of release 1.2, made as a metal-only ECO of release 1.1, was reviewed once against the
released RTL, flow and sign-off configurations, through ordinary operation, resets, mode changes and budgets. It found
these faults, which were fixed in the specification, and minor ones that were taken into it: the new cases go into the
existing switch, reset and event runs of the testbench, which already has the twelve runs that the sign-off allows; the
sign-off's design file moves out of the common configuration, so that the ECO's configuration names the patched copy;
and whether enough decode nets of the host registers survive synthesis near the control-clock spares had to be settled
on the netlist (specification section 14.3 gives the taps).

====  ========  ==============================================================  ==============================================================  ==============================================
ID    Severity  Failing case                                                    Fix                                                             Covered by
====  ========  ==============================================================  ==============================================================  ==============================================
F1    serious   A switch settles in the control domain within about 69 ns, and  A taken ``CLK_SEL`` write that names the other source clears    patched testbench, switch run: a switch with
                the next ``CLK_SEL`` write takes at least 81 ns, so every       SWITCH_DONE in the cycle it is taken, and that clear wins       SWITCH_IE at 0, then one with SWITCH_IE at 1,
                switch sets SWITCH_DONE. Software that polls with SWITCH_IE at  over a set; a write-one clear still loses to a set.             ``irq`` only after the new source runs alone,
                0 leaves it set, and a later switch with SWITCH_IE at 1 raises                                                                  and a second write while a stopped source
                ``irq`` one edge after the write, before the old source has                                                                     holds the switch; on the RTL and on the ECO
                stopped, so a sweep is armed early.                                                                                             netlist (gate simulation of the sign-off)
F2    serious   The route adds the tie net of each spare diode that it uses to  ``nets_rerouted`` equals the nets that the route lists: the     goal ``nets_rerouted`` of
                the changed nets, and a Metal5 antenna with TopMetal1 frozen    script's nets, the held nets released from a routing            ``signoff/mannar_dif_eco.toml`` against
                can only take a diode, so a goal fixed at the script's count    violation and the tie net of each diode used, named in the run  ``rerouted_nets.txt``, release run record
                fails on a repair that the specification prescribes.            record.
F3    serious   The digest check ran on the rebuilt start only. ``[frozen]``    The ECO's own filled GDS is held to release 1.1's base-layer    ``make base-check`` on the ECO's GDS in
                compares databases, which hold no fill, while the ECO fills     digests as well, and its fill touches metal layers alone.       ``make eco-layout``, part of ``make signoff``;
                its GDS again, and Activ fill outside the rows is a base                                                                        ``make mask-diff`` over every layer
                layer, so a changed Activ fill would pass every check and need
                a new mask.
====  ========  ==============================================================  ==============================================================  ==============================================

6. Review of the host-port ECO
==============================

The host-port change of release 1.3, a second metal-only ECO on release 1.2's layout, was reviewed once before the ECO
was made. The review found these faults, which were fixed in the specification, the interface description and the
integration notes, and minor ones that were taken into them: the new cases add to a bench time that was already over its
budget in release 1.2, and go into the existing runs; the new term reads the settled flag from synchronizer outputs that
are not scan flops, and its cost to scan test is given as a count of pins (integration notes, section 6); an interrupt
handler reads ``CLK_STATUS`` before ``IRQ_STATUS``; the synchronized core reset keeps every load it has, because the gated
terms are taken at the registers' D pins; and a SWITCH_DONE left from an
earlier switch would end a wait after a refused write, which the procedure of G2 avoids.

====  ========  ==============================================================  ==============================================================  ================================================
ID    Severity  Failing case                                                    Fix                                                             Covered by
====  ========  ==============================================================  ==============================================================  ================================================
G1    serious   The first draft took a ``CLK_SEL`` write at once while the      Out of core reset, a ``CLK_SEL`` write while the switch is      ``test=switch``: settle-window trials with
                switch was unsettled. With the core on A, a write names a       unsettled ends with SLVERR and changes nothing. A reversal      ``clk_b`` stopped and restarted at set offsets
                stopped B, and B restarts just before the host writes A. B's    stays a core-reset action, and the host procedure recovers      around a read, a write and a ``CLK_SEL`` write
                first enable stage already holds 1, A's request sees B's        through ``rst_core_n``.                                         naming ``clk_a``, with the core-clock phase
                enable still low, and both gates open for one B period, so                                                                      monitor on (run 030)
                ``clk_core`` and ``clk_fwd`` get a low phase of about 0.2 ns
                with the core out of reset.
G2    serious   The draft's procedure waited for SWITCH_DONE after every        The host waits for ``CLK_STATUS`` bit 1 low with bit 0 naming   ``test=switch``: writes naming the running
                ``CLK_SEL`` write. A write naming the running source sets       the source written, and uses SWITCH_DONE only after a write     source, each followed by the procedure's
                nothing, so the host timed out, wrote the other source, and     naming the other source. A time-out leads to the recovery in    ``CLK_STATUS`` check, with no switch (run 030)
                the next sweep ran on the wrong sample clock.                   core reset.
G3    serious   The draft claimed recovery at reset release with the selected   The limits of the clock switch are stated in the integration    ``test=resets``: ``clk_b`` selected in core
                source stopped, and by ``rst_core_n`` after a source stops.     notes (section 4.2).                                            reset and stopped at the release;
                Both pins low hold A's enable on, so a stopped ``clk_a`` looks                                                                  ``test=events``: ``clk_b`` stopped while it runs
                like A running alone, and a source that stops with its enable                                                                   alone, and ``clk_a`` does not start (run 030)
                on keeps the other source's request low (its gate stays open
                if it stopped high).
G4    serious   The draft's tests reached the settle window with both sources   ``clk_b`` is stopped and restarted at set offsets.              the trials of G1
                running. A switch settles within about 65 ns, and the next
                access is decided six ``clk_ctrl`` edges (about 98 ns) after a
                write, so those cases cannot occur.
G5    serious   "Equal to release 1.2 on every layer" had no reference.         The digests of every layer of release 1.2 are taken from its    ``doc/releases/1.2.layers``, ``make
                Release 1.2 recorded its base layers only, so a rebuilt start   handed-off GDS, identified by its recorded file digest, before  layer-check`` on the start and ``make
                was compared with itself, and a metal layer that differed from  the ECO starts.                                                 mask-diff`` against the record (runs 028 and
                the masks made would have been listed as unchanged.                                                                             030)
====  ========  ==============================================================  ==============================================================  ================================================

7. Review of the power recovery
===============================

The power recovery of release 1.4, a new layout with release 1.3's function, was reviewed once before design work,
with the released project, the sign-off's documentation and the kit's slow Liberty. Its branch figures came from the
Liberty tables, not from a run. The review found these faults, which were fixed in the specification, and minor ones
that were taken into it: the fill bound covers the general mode too, and only setup, because grounded fill raises hold;
a mutant that holds a gate open where the data is still may be set aside by the sign-off; the chains need a second
stitch after the tree, which the scan check must read; the RTL with both patches started 282 cells above the layout's
57,300; and the east registers stay ungated beside the ``clk_fwd`` leaf.

====  ========  ==============================================================  ==============================================================  ================================================
ID    Severity  Failing case                                                    Fix                                                             Covered by
====  ========  ==============================================================  ==============================================================  ================================================
H1    serious   The branch behind a clock gate (one inverter beside it, one     A gate drives at most sixteen registers, one enable may drive   ``scripts/clock/branches.tcl`` on the trial
                among every eight registers) was set on 16-register rows.       several gates, and a larger gate is used only where a trial     trees of run 034 and on every routed run;
                Natural enable groups hold up to 161 flops. A 64-register       tree shows it within budget. Each gate joins the tree where     ``make cts``; hold cells counted at the repair
                branch takes about 58 ps off the low phase and arrives 0.22     its branch arrives nearest the ungated leaves.                  and global-route stages (runs 034 to 038);
                to 0.33 ns late, so phase falls under 4.0 ns and skew rises                                                                     trial trees by join level (run 037)
                to about 0.63 ns.
H2    serious   The power check averaged the whole workload run, in which the   The power check and the drop use a window over the sweep,       ``make power-window`` and its fault target;
                sweep is about a tenth of the time, so 43.7 mW was not the      measured from the locked testbench's workload; release 1.3 is   release 1.3 measured with and without the
                sweep's power, gating of registers that idle during host        measured again on it and the target is 85% of that figure.      window (run 033); goal on ``power_mw``
                traffic could meet the target without saving sweep power,                                                                       (runs 036, 038, 045)
                and the drop was judged at the diluted activity.
H3    serious   The pin placer chose each pin's slot from the SRAM outlines,    Pins are placed from a committed record of release 1.3's        ``make pin-check`` in CI, ``make
                so a new placement moved pins, and the LEF's antenna figures    pins, and the antenna figures are held as bounds against        lef-pin-check`` in the hand-off, and their
                follow the new route, so an equality check fails.               release 1.3's. Each pin net keeps release 1.3's cells, places   fault targets (run 036); the bounds failed on
                                                                                and wiring, recorded from its rebuilt layout.                   151 of 202 pins of run 038, and hold on 202 of
                                                                                                                                                202 in run 044; ``make pin-net-record``
                                                                                                                                                (run 040)
H4    serious   ``make ci`` ran the mutants through the ECO chain, whose        After the fold the bench, mutants, coverage, CI and the         ``make ci`` on the folding commit; the list of
                patches no longer apply once the sources hold them, and a       host-port faults run on the block's own configuration, the      releases, section 1.1
                sign-off from release 1.3's commit fails the locked             ECO chain leaves the default targets, and the list of
                testbench.                                                      releases gives the lock of each release.
====  ========  ==============================================================  ==============================================================  ================================================

8. Review of the repairs
========================

The RTL repairs of release 1.5 (the overrun while a sweep start waits, the third result bank, the core reset seen
synchronously on the control side, the held request and answer without reset, and ``POINT_COUNT`` at completion)
were reviewed once, with only the requirements and the changed specification and interface description, after the
first RTL of the repairs was written. The review found these faults. J2, J5, J6 and J8 were behaviour of the design
that the documents did not state, and only the documents changed. Its other points of doubt were taken into the text:
the edge at which the SLVERR window is counted, the reset of the new synchronizer stages, the resets of the request and
acknowledge levels, and ``RESULT`` after a sweep with channel power disabled.

====  ========  ==============================================================  ==============================================================  ================================================
ID    Severity  Failing case                                                    Fix                                                             Covered by
====  ========  ==============================================================  ==============================================================  ================================================
J1    serious   ``rst_core_n`` is low for 4 ns. The core leaves reset two core  The core side of the bridge takes no request for 32 core        ``test=general`` (``pulse_resets``), 128 trials
                edges later, before the control side's synchronized copy shows  cycles after its own reset, which covers four ``clk_ctrl``
                the reset, so a request raised then reaches the core after its  periods and the request synchronizer for a ``clk_ctrl`` down
                reset and a write is performed, although the control side       to 16 MHz (specification, section 3.1).
                answers it with SLVERR.
J2    minor     A control reset while the core side waits on a trace read       None in the design: the core side sees the request fall and     ``test=events`` (``short_control_resets``)
                through a clearing pass; the next access could take that        discards that answer. Section 3.2 says so.
                read's answer.
J3    serious   The third result bank adds about 70,000 um2 to a core whose     Utilization at the floorplan is 54.4% against the floorplan     ``scripts/flow_check`` in CI; run 047
                outline and pins are frozen, and the size figures of the        check's 53% within 3%. The size figures of sections 1.1 and
                specification are stale.                                        2.4 are restated.
J4    minor     A ``CLK_SEL`` write of the recovery procedure decoded less      The procedure asks for the write at least four ``clk_ctrl``     ``test=events`` (``early_select_writes``)
                than three ``clk_ctrl`` edges after ``rst_core_n`` falls is     periods after the assertion. An earlier write is answered with
                answered with SLVERR, because the control side does not yet     SLVERR and can be repeated (interface description, section
                see the reset.                                                  4.3; integration notes, section 4.2).
J5    minor     An access whose answer reached the control side just before it  Section 3.1 says that such an access ends with its answer, and  documents only
                sees the core reset ends with OKAY.                             that a write answered OKAY took effect and is reset.
J6    minor     A clearing pass or a core reset between the low-word and the    The interface description says that a clearing pass or a core   documents only
                high-word read of a trace point drops the hold.                 reset drops the hold, so the two reads can come from different
                                                                                values.
J7    minor     ``ENABLE`` is cleared after a sweep's last sample while a       Section 5.1 says that a single sweep already pending keeps the  ``test=overrun``
                single sweep is pending. The text both kept and ended the       run back to back.                                               (``enable_cleared_single_pending``)
                back-to-back run.
J8    minor     Two sweeps close together. The text did not say in which order  Sweeps complete in the order in which they started, because     ``test=traces``
                they complete, so ``POINT_COUNT`` could be read as either.      the verdict passes run in sweep order. ``POINT_COUNT`` is that
                                                                                of the sweep that completed last (section 6.1).
====  ========  ==============================================================  ==============================================================  ================================================
