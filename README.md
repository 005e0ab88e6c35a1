# Mannar-DIF

Mannar-DIF is the digital IF back end of a benchtop spectrum analyzer ASIC: a time-shared resolution-bandwidth FIR,
log-video detector, trace store with max hold and averaging, and an ACLR and emission-mask engine, with an AXI4-Lite
host port. It is one flat hardened block, `mannar_dif`, on IHP SG13G2, timed at 122.88 MHz (cellular mode) and
100 MHz (general mode) with a scan-shift mode, and holds eight SRAMs of the PDK.

![Floorplan of mannar_dif: SRAMs at the west, north and east edges, pin groups by edge, spare-cell groups over the standard-cell density](doc/figures/layout.png)

Floorplan of the final layout of release 1.7 (run 051, commit 484f417, release 1.5's layout, die 2464.56 x 1232.28
um): the eight SRAMs with their instance names and signal-pin edges, the signal pins by edge and port group, the 83 spare-cell groups, and
the standard-cell density as a tone; routing and fill are left out. [doc/figures/layout_density.png](doc/figures/layout_density.png)
shows placement and routing density. Both are drawn by `make picture` from the final database.

## Releases

Releases are named by commit, because a tag does not travel with the branch, and no tag is kept in the repository. The
[list of releases](doc/releases.rst) gives each with its run, its tool and kit versions, the digests of its base layers
and the mask layers that changed.

| Release | Commit | Release run | Content |
|---|---|---|---|
| 1.7 | 484f417 | 051 | release 1.6's mask set, every layer equal: the testbench's test of all three result banks, and corrected documents of a `CLEAR` during the clearing pass and of host accesses at a core reset |
| 1.6 | 61119ee | 050 | release 1.5's mask set, every layer equal: the sign-off's power window follows the sweep of release 1.5's RTL, which starts 114 ns earlier, and the bad input of `make reset-check-fault` applies again |
| 1.5 | 181e77a | 048 | RTL repairs: an early beat while the next sweep's start waits is an overrun of the last sample; `RESULT` keeps the last completed sweep, with a third result bank; the control side takes the core reset through a synchronizer, and the core side waits 32 cycles after its reset, so a host access in flight is never performed after the reset; the bridge's held request and answer have no reset; `POINT_COUNT` is taken at completion. New mask set with release 1.3's pins and pin nets |
| 1.4 | 31bfc06 | 045 | new mask set with release 1.3's function: 283 more clock gates put 6,066 of the core's flops behind gates, power over the sweep 41.04 mW against 63.42 mW; release 1.3's die, pins and pin nets, with the LEF's antenna figures within release 1.3's on all 202 pins |
| 1.3 | 0cdb301 | 030 | a core access while a clock switch has not settled ends with SLVERR at once, so a stopped source no longer holds the host port; second metal-only ECO, on release 1.2's layout and spares |
| 1.2 | 23d80b6 | 024 | switch-done interrupt (`CLK_STATUS[2]` SWITCH_DONE, `CLK_SEL[1]` SWITCH_IE, a new `irq` term) as a metal-only ECO on release 1.1's spare cells; only Metal1 to Metal5 and Via1 to Via4 change |
| 1.1 | d84d57f | 020 | spare cells, ECO stage that routes only the changed nets, fill, LEF antenna figures, clock distortion at its cause, a placement order that no longer follows memory addresses; RTL unchanged |
| 1.0 | 946d944 | 017 | first signed-off layout and hand-off views |

Release 1.7 is commit 484f417. Its release run (run 051) built it from a clean checkout with an empty build folder,
and `make signoff` gave SIGNOFF PASS with lock, goals and `--record`, every own check after it passed, and `make
handoff` wrote and checked every view, the LEF's pins and antenna figures against release 1.3's record included. All
42 layers of its GDS equal release 1.6's record, which equals release 1.5's. Release 1.7 adds the testbench's test of
all three result banks (run 049), so its sign-off catches 18 of 20 control mutants where release 1.6's caught 16, and
corrects three passages of the documents on the clearing pass and the core reset (section "What is closed and what
is open"). The RTL, constraints and flow are release 1.6's. `make host-port-faults` caught 13 of 13 faults at
484f417. The continuous integration (`.ci/run` in a clean clone with an empty `HOME`) passed at 4d36f89, the commit of
the release's documents, in 17 minutes 49 seconds.

## Targets and results

Each figure names the run that gave it; runs are recorded in [runs/](runs/README.rst). Release 1.4's column is its
release run (045) and release 1.7's its release run (051), whose layout is release 1.5's (run 048) with the same
figures. The first four rows are release 1.4's targets against
release 1.3 (63.42 mW over the window in run 033, 1,135,265 um2 and 4,554 hold cells in run 030).

| Target | Limit | Release 1.4, run 045 | Release 1.7, run 051 | State |
|---|---|---|---|---|
| Power over the sweep window, typical | at most 85% of release 1.3's 63.42 mW, 53.907 mW | 41.04 mW | 41.70 mW, 65.8% of release 1.3's, over 116,190 to 184,690 ns | met |
| Logic cell area | not above release 1.3's 1,135,265 um2 | 1,035,503 um2 | 1,135,196 um2 (third result bank, 45 SRAM output buffers) | met, 69 um2 below |
| Hold cells in the final layout | fewer than release 1.3's 4,554 | 946 | 795 (619 after the tree, 176 on global routes) | met |
| Setup, every mode and corner | 0 ns | +0.386 / +0.771 / +2.168 ns | +0.443 / +0.483 / +2.093 ns (cellular / general / shift, slow) | met |
| Hold, every mode and corner | 0 ns | +0.045 ns (every mode, fast) | +0.110 / +0.110 / +0.073 ns (cellular / general / shift, fast) | met |
| Skew at core sinks, spare flops included | 0.6 ns | 0.554 ns (7,475 sinks) | 0.562 ns (8,662 sinks) | met |
| Insertion delay from clk_a / clk_b | 2.7 ns, within 0.3 ns | 2.290 / 2.293 ns | 2.320 / 2.323 ns, within 0.004 ns | met |
| Shortest core-clock phase, static timing | 4.0 ns | 4.043 / 4.048 / 4.057 ns | 4.038 / 4.045 / 4.056 ns (slow / typ / fast) | met |
| Duty-cycle distortion, worst, slow | 40 ps budget | 26.4 / 25.0 ps (clk_a / clk_b) | 30.9 / 35.2 ps | met |
| Clock-pin slew, typical | 150 ps | met | 107.8 ps | met |
| Setup with the fill grounded, slow, both functional modes | 0 ns | +0.047 / +0.477 ns (cellular / general) | +0.220 / +0.225 ns (cellular / general) | met |
| Pins and outline | release 1.3's record | 202 of 202 pins equal, die and core equal | 202 of 202 pins equal in the placed database and the LEF, die and core equal | met |
| Antenna figures in the LEF | bounds of release 1.3's | 202 of 202 within | 202 of 202 within | met |
| Throughput and latency at the widest RBW | 4.0 cycles a sample, 22 edges | 4.000, 21 | 4.000, 21 | met |
| Clock-switch test | 20 switches, under 50,000 cycles, phase 4.0 ns | 21,907 cycles, 4.069 ns | 21,909 cycles, 4.069 ns on the RTL and both netlists ([results](doc/switch_test.rst)) | met |
| Core access while a switch is unsettled | SLVERR at once | 13 of 13 hand-made faults caught | 13 of 13 caught at commit 484f417 | met |
| Reset-domain crossings (`make reset-check`) | no reset read as data, no reset on crossing data | 12 and 9 findings (not checked then) | none; 21 findings on the repair reverted | met |
| Slew, capacitance, fanout; routing; antennas; parasitics; DRC | clean | clean | clean | met |
| Equivalence, structure, placement, grid, LVS | clean | clean | clean | met |
| Final netlist against the RTL (sign-off `rtl`) | equal | equal | equal | met |
| Scan chains | 7 balanced within 10%, 1 control | 1,025 flops each, 183 | 1,194 to 1,195 flops each, 183; shift simulation 8 of 8 | met |
| Four-state outputs after reset | no X | 5 of 5 | 5 of 5 | met |
| Coverage | 90% lines and branches | 99.12% / 98.61% | 99.12% / 98.62% | met |
| Mutants | 85% (70% control) | 100% / 80% | 96.7% / 90% (29 of 30, 18 of 20) | met |
| Static IR drop | 2% per rail | 0.044% over the window | 0.052% over the window | met |
| Density and the kit's extra rules | clean | TM2.c open, extra rules clean | density: TM2.c open, every other rule clean (run 048's GDS, every layer equal to run 051's); extra rules clean on run 050's GDS, every layer equal to run 051's | met but TM2.c |

The first plan estimated about 32,000 logic cells. The frozen design has 57,300, because `LANES` = 2 is needed for eight
taps at four core cycles a sample (one lane gives only four), and because the channel-power result file of two banks
is 2,048 flops. Release 1.5's third bank makes it 3,072 flops. Section 1.1 of the specification gives the size by unit.

## What is closed and what is open

Release 1.5 repairs six faults of the design against its specification and interface description, each with a check
that fails on release 1.4's RTL, a testbench case or, for the reset crossings, `make reset-check` (design review rows J1 to J8 list the faults that the review of the
repairs found, and the runs that cover them):

- An early beat after a sweep's last sample, while the next sweep's start waits for its settings bank or the clearing
  pass, is an overrun merged into that sample's output, not a late beat (`test=overrun`).
- `RESULT` shows the last completed sweep with channel power: a third result bank keeps it while the next sweep's
  verdicts are formed and the sweep after fills its own bank (`test=cpower`, `test=backtoback`).
- The control side takes the core reset through a two-stage synchronizer, so every control flop sees its assertion at
  one edge; a pending request is ended with SLVERR without reaching the core, and the core side takes no request for
  32 cycles after its own reset. A host access in flight at a core reset, even one of 2 ns, is never performed after
  the reset (`test=general`, `test=resets`, `test=events`). The SLVERR window moved two `clk_ctrl` edges later at each
  end (specification section 3.1), and the recovery procedure asks for the `CLK_SEL` write four `clk_ctrl` periods
  after the reset's assertion.
- The bridge's held request and held answer have no reset, so a reset of the sending side cannot change them while the
  other side takes them. `make reset-check`, a structural check of the RTL, covers this and the item above, which
  zero-delay simulation cannot show: it reports 21 findings on release 1.4's bridge and none on release 1.5's.
- `POINT_COUNT` is taken when the sweep completes (`test=traces`).

The layout needed three fixes of the flow, each found by a sign-off of run 047: an ECO round that gains nothing is no
longer repeated; SRAM outputs whose farthest load is over 150 um drive a buffer beside the pin, because global routes
read a third of the extracted capacitance on those nets; and the ten clock-gate branches whose registers span over
500 um get `sg13g2_inv_16`. Runs 046 and 047 record them.

Release 1.6 holds release 1.5's layout, and measures its power over the sweep window that `make power-window` takes
for release 1.5's RTL (run 050). Release 1.7 holds the same layout, and its testbench has a test that reuses all three
result banks (`test=cpower`, run 049), which catches two of the three survivors of release 1.6's mutant draw: row 58
of the third bank never written, and `sweep_opening` holding the measured flags at a sweep start. Its documents now
state that a `CLEAR` during the clearing pass adds no pass unless the core takes it in the pass's last cycle
(specification section 6.4), that an access in flight at a core reset ends with its own answer when the control side
takes that answer before it sees the reset (section 3.1), and that a `CLK_SEL` write is taken at once only while the
control side sees the core reset, from the third `clk_ctrl` edge after the fall (interface description section 4.2).

Open for release 1.7, each with its figure and cause:

- **One mutant survivor that no test can reach.** Mutant 3 clocks the measured-flag slice
  `u_cpower.g_measured[1].g_slice[0]` on the inverted clock, so the slice loads half a cycle early the value that the
  design loads at the next edge. Run 049 works through the RTL that no reader samples a flag of that bank in that half
  cycle, because a bank is never written or cleared while it is shown or read by a verdict pass. The argument is by
  hand, for `scan_en` low, without a formal tool (`signoff/pending`). The bars pass (29 of 30, 18 of 20, run 051).
- Skew (0.562 ns) and insertion (2.320 ns) are 8 ps and 30 ps above release 1.4's, distortion 35.2 ps against 26.4
  ps, and the phase at the slow corner 4.038 ns against 4.043 ns, each within its limit. Hold has more margin than
  release 1.4 (+0.073 ns against +0.045 ns), and less than release 1.3's (+0.116 / +0.093 ns).
- The logic cell area is 69 um2 below release 1.3's, so the third bank leaves almost no room under that figure.
- SRAM enables and the folded squarer of `mag_squared` were not taken up; the SRAMs draw 10.04 mW of the 41.70 mW.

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
  as grounded wires, the pessimistic bound, it takes release 1.7's worst setup slack at the slow corner from +0.443 to
  +0.220 ns in the cellular mode and from +0.483 to +0.225 ns in the general mode (run 051, `make fill-rc`,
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
- Power (63.42 mW for release 1.3 over the sweep window, 41.04 mW for release 1.4, 41.70 mW for releases 1.5 to 1.7) leaves out glitches, because its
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
| `mannar_dif.lef` | abstract, obstructions with the pins cut out, antenna figures on every signal pin | `scripts/handoff/check_lef.tcl`; `scripts/pins/lef_pins.py` against release 1.3's pins and antenna figures, 202 of 202 within the bounds (run 051) |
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
