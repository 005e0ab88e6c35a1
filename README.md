# Mannar-DIF

Mannar-DIF is the digital IF back end of a benchtop spectrum analyzer ASIC: a time-shared resolution-bandwidth FIR,
log-video detector, trace store with max hold and averaging, and an ACLR and emission-mask engine, with an AXI4-Lite
host port. It is one flat hardened block, `mannar_dif`, on IHP SG13G2, timed at 122.88 MHz (cellular mode) and
100 MHz (general mode) with a scan-shift mode, and holds eight SRAMs of the PDK.

![Floorplan of mannar_dif: SRAMs at the west, north and east edges, pin groups by edge, spare-cell groups over the standard-cell density](doc/figures/layout.png)

Floorplan of the final layout of release 1.4 (run 045, commit 31bfc06, die 2464.56 x 1232.28 um): the eight SRAMs
with their instance names and signal-pin edges, the signal pins by edge and port group, the 83 spare-cell groups, and
the standard-cell density as a tone; routing and fill are left out. [doc/figures/layout_density.png](doc/figures/layout_density.png)
shows placement and routing density. Both are drawn by `make picture` from the final database.

## Releases

Releases are named by commit, because a tag does not travel with the branch, and no tag is kept in the repository. The
[list of releases](doc/releases.rst) gives each with its run, its tool and kit versions, the digests of its base layers
and the mask layers that changed.

| Release | Commit | Release run | Content |
|---|---|---|---|
| 1.4 | 31bfc06 | 045 | new mask set with release 1.3's function: 283 more clock gates put 6,066 of the core's flops behind gates, power over the sweep 41.04 mW against 63.42 mW; release 1.3's die, pins and pin nets, with the LEF's antenna figures within release 1.3's on all 202 pins |
| 1.3 | 0cdb301 | 030 | a core access while a clock switch has not settled ends with SLVERR at once, so a stopped source no longer holds the host port; second metal-only ECO, on release 1.2's layout and spares |
| 1.2 | 23d80b6 | 024 | switch-done interrupt (`CLK_STATUS[2]` SWITCH_DONE, `CLK_SEL[1]` SWITCH_IE, a new `irq` term) as a metal-only ECO on release 1.1's spare cells; only Metal1 to Metal5 and Via1 to Via4 change |
| 1.1 | d84d57f | 020 | spare cells, ECO stage that routes only the changed nets, fill, LEF antenna figures, clock distortion at its cause, a placement order that no longer follows memory addresses; RTL unchanged |
| 1.0 | 946d944 | 017 | first signed-off layout and hand-off views |

Release 1.4 is commit 31bfc06. Its release run (run 045) built it from a clean checkout with an empty build folder,
and `make signoff` gave SIGNOFF PASS with lock, goals and `--record`, every own check after it passed, and `make
handoff` wrote and checked every view, the LEF's pins and antenna figures against release 1.3's record included
(202 of 202 within the bounds). An earlier build of release 1.4 at e31abff (run 038) was signed off but failed that
last hand-off check, and is replaced by this one. Hold, insertion and skew have less margin than in release 1.3,
as the table below gives.

## Targets and results

Each figure names the run that gave it; runs are recorded in [runs/](runs/README.rst). Release 1.3's column is its
signed-off release run (030) unless the row says otherwise, and release 1.4's is its release run (045).

| Target | Limit | Release 1.3 | Release 1.4, run 045 | State |
|---|---|---|---|---|
| Power over the sweep window, typical | at most 85% of release 1.3's 63.42 mW, 53.907 mW | 63.42 mW (run 033; 43.69 mW over the whole run) | 41.04 mW, 64.7% of release 1.3's | met |
| Logic cell area | not above release 1.3's | 1,135,265 um2 of cells, 74,807 cells at routing | 1,035,503 um2, 65,490 cells | met |
| Hold cells in the final layout | fewer than release 1.3's | 4,554 (3,713 on scan shift paths) | 946 (438 gated capture, 329 SRAM inputs, 63 ungated capture, 81 east delay, 35 scan) | met |
| Setup, every mode and corner | 0 ns | +0.254 ns (cellular, slow) | +0.386 / +0.771 / +2.168 ns (cellular / general / shift, slow) | met |
| Hold, every mode and corner | 0 ns | +0.093 ns (shift, fast); +0.116 ns functional | +0.045 ns (every mode, fast) | met, **48 ps less margin** |
| Skew at core sinks, spare flops included | 0.6 ns | 0.520 ns (7,455 sinks) | 0.554 ns (7,475 sinks) | met, **34 ps less margin** |
| Insertion delay from clk_a / clk_b | 2.7 ns, within 0.3 ns | 2.175 / 2.178 ns | 2.290 / 2.293 ns, within 0.003 ns | met, **0.115 ns less margin** |
| Shortest core-clock phase, static timing | 4.0 ns | 4.043 / 4.051 / 4.058 ns | 4.043 / 4.048 / 4.057 ns (slow / typ / fast) | met, equal at slow, 3 ps less at typical |
| Duty-cycle distortion, worst, slow | 40 ps budget | 26.3 / 32.9 ps (clk_a / clk_b) | 26.4 / 25.0 ps | met |
| Setup with the fill grounded, slow, both functional modes | 0 ns | +0.077 ns, cellular only (run 020) | +0.047 / +0.477 ns (cellular / general) | met |
| Pins and outline | release 1.3's record | the record (run 030) | 202 of 202 pins equal in the placed database and the LEF, die and core equal | met |
| Antenna figures in the LEF | bounds of release 1.3's | the record | 202 of 202 pins within the bounds | met |
| Throughput and latency at the widest RBW | 4.0 cycles a sample, 22 edges | 4.000, 21 | 4.000, 21 | met |
| Clock-switch test | 20 switches, under 50,000 cycles, phase 4.0 ns | 21,907 cycles, 4.069 ns | 21,907 cycles, 4.069 ns on the RTL and both netlists ([results](doc/switch_test.rst)) | met |
| Core access while a switch is unsettled | SLVERR at once | 13 of 13 hand-made faults caught | 13 of 13 (`make host-port-faults`) | met |
| Slew, capacitance, fanout; routing; antennas; parasitics; DRC | clean | clean | clean | met |
| Equivalence, structure, placement, grid, LVS | clean | clean | clean | met |
| Final netlist against the RTL (sign-off `rtl`) | equal | equal | equal; 4 of 24,403 points rest on random cycles | met |
| Scan chains | 7 balanced within 10%, 1 control | 1,039-1,040 flops, 181 | 1,025 flops each, 183; shift simulation 8 of 8 after the second stitch | met |
| Four-state outputs after reset | no X | 5 port groups clean | 5 of 5 | met |
| Coverage | 90% lines and branches | 99.09% / 98.61% | 99.12% / 98.61% | met |
| Mutants | 85% (70% control) | 96.7% / 85% | 100% / 80% (30 of 30, 16 of 20) | met |
| Static IR drop | 2% per rail | 0.044% over the window (run 033) | 0.044% over the window | met |
| Density and the kit's extra rules | clean | every density rule but the chip's TM2.c (run 032); extra rules clean (run 031) | the same: TM2.c open, extra rules clean (run 045's GDS) | met but TM2.c, the chip's |

The first plan estimated about 32,000 logic cells. The frozen design has 57,300, because `LANES` = 2 is needed for eight
taps at four core cycles a sample (one lane gives only four), and because the channel-power result file of two banks
is 2,048 flops. Section 1.1 of the specification gives the size by unit.

## What is closed and what is open

Release 1.4 brought, beside the gating itself: the fold of both ECO patches into the sources, with the testbench,
mutants, coverage, CI and the host-port faults on the block's own configuration; the power window over the sweep and
release 1.3 measured again on it (run 033); the pin record of release 1.3 and pins placed from it, with their checks
in CI and the hand-off; the second stitch of the chains by clock leaf and the wide hold margin kept for the SRAM
inputs; the clock-gating checks in the stage reports; `make fill-rc` in both functional modes; and review rows H1 to
H4. Run 037 closed the three misses of run 035: the bridge's window decode moved off its crossing, synthesis keeps the
RTL's state encoding (the sign-off's `rtl` check had failed on a recoded state machine), and the tree joins the clock
gates six levels above the leaves, each moved among its registers, which took skew from 0.634 to 0.505 ns. The Activ
fill gained smaller squares, since release 1.4's smaller cell area left Activ density at 34.91% against 35%.

Runs 040 to 045 then closed the two items that run 038 had left open. Release 1.3's layout was rebuilt from its
commit and each of its 202 pin nets recorded with its cells and wiring (`doc/releases/1.3.pinnets`, `make
pin-net-record`, run 040); the flow places release 1.3's port cells and lays that wiring as fixed, so the LEF's
antenna figures are within release 1.3's on every pin (specification section 11.2). An `sg13g2_inv_2` beside each
clock gate, found on copies of run 038's layout (run 041), took the worst distortion from 42.8 to 26.4 ps.

Open for release 1.4, each with its figure and cause:

- **Less margin than release 1.3 on hold, insertion and skew**, each still within its limit (run 045). Hold is
  +0.045 ns against +0.093 ns, at `u_fir.u_hist0`'s data input at the fast corner, in every mode. The flow read
  +0.065 ns there and found no ECO round needed, since its trigger is a flow hold slack under 0.05 ns, while the
  sign-off's extraction at the fast corner reads about 20 ps less; run 038 had happened to take a round. Insertion
  (2.290 against 2.175 ns) and skew (0.554 against 0.520 ns) follow the deeper tree of the gated branches, whose
  latest sinks are behind the gates. Raising the ECO's hold trigger is the change to try next for hold; it was not made, because each
  change of the flow needs a new release run.
- The phase is equal to release 1.3's at the slow corner (4.043 ns), and 3 ps and 1 ps shorter at the typical and
  fast corners (4.048 and 4.057 ns).
- **A gate mutant survives**: `~in_sweep` stuck at 0 in `channel_power`'s `sweep_opening` holds the measured and
  order-error gates closed at a sweep start, and the locked testbench misses the same fault in release 1.3's RTL. It
  stays listed in `signoff/pending` until a release may change the testbench.
- SRAM enables and the folded squarer of `mag_squared` were not taken up; the SRAMs draw 10.05 mW of the 41.04 mW.

Open from earlier releases, each with its figure and cause:

- **TopMetal2 density, the chip's item.** The kit's global rule TM2.c asks for 25% TopMetal2, and the block has 0%
  because TopMetal2 is the chip's layer and stays free in the LEF. It is open only in the density configuration
  (`signoff/mannar_dif_density.toml`, run 032, `signoff/pending`); the integration notes (section 2.1) give the
  759,300 um2 of TopMetal2 that the chip must bring over the block.
- **Limits of the clock switch, unchanged by release 1.3.** `clk_a` must run when both reset pins are released, because
  both pins low hold source A's enable on and a stopped `clk_a` then looks like A running alone. A source that stops
  while its enable is on cannot be left: a core access waits until `rst_core_n` ends it with SLVERR, a `CLK_SEL` write
  naming the other source is then taken in core reset but does not start it, and the core clock returns only when that
  source runs again (or, if it stopped low, when both reset pins are asserted). The host recovers through `rst_core_n`
  (integration notes, section 4.2). A clock-loss detector belongs to a base-layer revision.
- Spare cells are not scan flops or scan-tested logic. Release 1.2's three registers cost about 170 stuck-at faults of
  its 25 cells, and release 1.3's twelve gates at most 68 more, because they read the settled flag from synchronizer
  outputs. Both are counts of pins, not a pattern generator's figure (integration notes, section 6).
- The three control-clock spare groups among the host registers have no free NAND, NOR, multiplexer or AND-OR gate
  left, so release 1.3 took its gates up to 424 um away, and a later change of the host registers will too.
- The sign-off's mutant draw put no mutant in release 1.3's new decode branch (three landed in the slave and were
  caught); 13 hand-made faults of the new term each failed the bench, on the RTL only. Four drawn mutants survive in
  frozen modules, each with its reason worked through the RTL (run 029): `segment_host_write`, `bin_held` and `valid1`
  without reset are equivalent under every reset, and `cp_log_ready` stuck at 1 needs a channel-power request in a
  cycle of the converter that never occurs. The reasons were worked by hand, without a formal tool.
- The spare-diode case (run 027) and release 1.3's own route each used one diode; a net in violation far from every
  free diode, and two diodes in one session after the fix of run 028, have not occurred.
- Fill is in the GDS only, and the sign-off extracts the database, so the signed-off timing leaves it out. Measured
  as grounded wires, the pessimistic bound, it takes release 1.4's worst setup slack at the slow corner from +0.386 to
  +0.047 ns in the cellular mode and from +0.771 to +0.477 ns in the general mode (run 045, `make fill-rc`,
  specification section 11.6). The chip team should extract the filled layout before tape-out.
- Release 1.1 was rebuilt on a machine of the same kind as run 020's (AMD EPYC, 15 cores, run 023), so no second kind
  of machine has confirmed the placement order fix.
- The releases do not carry their routed layout in the repository, because committed routed databases and GDS are out
  of the project's scope. An ECO of a release rebuilds its layout from the release commit and stops unless the base
  layers match the release's digests and, for an ECO made on an ECO release, every layer matches that release's record.
- Release 1.0's KLayout, flow-script and kit versions were not recorded by its run; the list of releases gives this
  machine's.
- The static drop holds for TopMetal2 rows 300 um apart (specification section 11.3); a coarser chip grid needs the
  analysis again at the top.
- Power (63.42 mW for release 1.3 over the sweep window, 41.04 mW for release 1.4) leaves out glitches, because its
  activity comes from a simulation without cell delays.
- Capture in test mode is not a sign-off mode; the integration notes (section 6) say what the chip's test constraints
  must cover.
- The hand-off constraints use one reference register for each clock's port budgets at all corners (integration notes
  7.1).
- The SRAMs are the kit's black boxes in DRC and LVS.

Area to recover after release (RTL changes, not made): a folded squarer in `mag_squared` would save about 1,300 logic
cells (12,300 um2), from a trial synthesis of the unit alone.

## Hand-off

`make handoff` writes into `build/handoff`, from the flow's final database, and checks each view:

| File | Content | Check |
|---|---|---|
| `mannar_dif.gds` | layout with its fill | sign-off DRC and LVS, density in its own configuration |
| `mannar_dif.lef` | abstract, obstructions with the pins cut out, antenna figures on every signal pin | `scripts/handoff/check_lef.tcl`; `scripts/pins/lef_pins.py` against release 1.3's pins and antenna figures, 202 of 202 within the bounds (run 045) |
| `mannar_dif.v` | final netlist, spares included | sign-off equivalence and gate simulation |
| `mannar_dif_{slow,typ,fast}.spef` | parasitics for each RC corner, without the fill | typ equals the sign-off's extraction |
| `mannar_dif_{cellular,general,shift}.sdc` | stand-alone constraints of each mode | `scripts/handoff/check_sdc.tcl`, read back in a fresh timer |
| `mannar_dif_{cellular,general}_{slow,typ,fast}.lib` | Liberty views, each written in a session of its own corner | `scripts/handoff/check_model.tcl`, and the east window |
| `mannar_dif.scan_chains.txt` | scan chain order | |
| `mannar_dif.spares.txt` | every spare by instance, cell, place, clock domain of a flop, and the release whose ECO used it | `scripts/handoff/spare_map.tcl` |

The [integration notes](doc/integration.rst) describe pins, supply, clocks, the switch procedure and the limits of the
clock switch, resets, test, the views, the spares and the figures, and the [clock-switch test results](doc/switch_test.rst)
give every switch of the test with its SWITCH_DONE check. A change after release follows specification section 14.2:
the patches and netlist script in `eco/NAME`, a new entry of the ECO chain in `flow/eco.mk`, `make eco-layout` on the
rebuilt release, and the ECO's own sign-off configuration (`signoff/mannar_dif_eco13.toml` for release 1.3).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface description, integration notes, switch test results, design review, figures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | cases generated by the model, and the bad inputs that the project's checks must refuse |
| `sdc/` | constraints by mode, their shared parts, and the flow's constraints |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, hand-off included |
| `scripts/` | own checks and reports: clock, scan, four-state, hand-off, size, timing paths, switch report, picture, fill, releases, stage figures |
| `eco/` | ECO scripts: patched-copy design file, spare procedures and mapping, held-net splice and comparison, the switch-done ECO of release 1.2 and the host-port ECO of release 1.3 (RTL and testbench patches, netlist script each), folded into the sources from release 1.4 |
| `signoff/` | sign-off configurations (the block, the ECOs of releases 1.2 and 1.3, release 1.3's power measurement, density, extra rules), locked limits and the pending list |
| `runs/` | table of runs and a record of each |

## Tools

The build needs the machine's `signoff` command (the project's sign-off), OpenROAD with OpenSTA (`openroad`, `sta`),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in
`$PDK_ROOT`, Python 3 with docutils, and `patch`, which applies the host-port faults and an ECO's patches to copies
of the sources.
The picture also needs the DejaVu Sans font.

## Test

```
make ci
```

This runs the model's self-checks and regenerates the cases, `signoff run signoff/mannar_dif.toml --only
lock,design,bench,coverage,mutants` on the RTL and the testbench, the reset check on the RTL and its bad inputs,
synthesis, floorplan with the pins placed from
release 1.3's record, global placement and the spare cells, the floorplan, spare and scan check and its bad input, the
pin check against the record and its bad inputs, a check that the supply feed points of the sign-off configuration
match the power grid, the power window against the testbench's workload and its bad windows, the fill bound's
bad input, and `signoff run --early` on the placed database.

`make signoff` builds the layout from a clean checkout and fills its GDS, runs `signoff run signoff/mannar_dif.toml`,
and then the project's own checks and reports on the final layout: insertion and skew, core-clock phases and
distortion, arrivals and phases by clock-gate size at every corner, the scan shift simulation through the chains of
the second stitch, the four-state reset check, east-output hold, setup with the fill grounded in both functional modes
(`make fill-rc`), and the stage figures and machine. `make handoff` then writes and checks the hand-off views, the
LEF's pins and antenna figures against release 1.3's record included. `signoff run
signoff/mannar_dif_density.toml --only drc` and `signoff run signoff/mannar_dif_extra.toml --only drc`, each with its
own `--out`, run the kit's density and extra rules once on a release's layout. `make power-baseline` and `make
power-parts` measure release 1.3's layout over the window and take the power apart, and `make power-estimate
POWER_DB=...` gives the windowed power of a placed database. `make host-port-faults` runs the 13 hand-made faults of
the host port's settle term through the bench. `make release-versions`, `make release-record` and `make layer-record`
fill the list of releases, `make pin-record` wrote release 1.3's pin record and `make pin-net-record` its pin nets. `make switch-report SWITCH_RUN=NNN`
writes the switch test results from a sign-off run's logs, `make unit-size` the size table, and `make picture` the
layout pictures. The ECO chains of releases 1.2 and 1.3 (`make eco-layout`, `eco-source`, `eco-diode-case`) build
from those releases' commits only. `make reset-check` checks the reset-domain crossings of the RTL: a reset read as
data, and an asynchronous reset on a register that another clock domain takes. The project's own checks are each seen
to fail on bad inputs: `make lef-check-cases`, `lef-pin-check-cases`, `pin-check-fault`, `handoff-sdc-fault`,
`east-window-fault`, `switch-report-fault`, `scan-sim-fault`, `xcheck-fault`, `floorplan-check-fault`,
`east-hold-fault`, `eco-route-fault`, `base-check-fault`, `mask-diff-fault`, `layer-check-fault`, `fill-rules-fault`,
`fill-bound-fault`, `power-window-fault` and `reset-check-fault`.
