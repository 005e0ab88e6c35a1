# Mannar-DIF

Mannar-DIF is the digital IF back end of a benchtop spectrum analyzer ASIC: a time-shared resolution-bandwidth FIR,
log-video detector, trace store with max hold and averaging, and an ACLR and emission-mask engine, with an AXI4-Lite
host port. It is one flat hardened block, `mannar_dif`, on IHP SG13G2, timed at 122.88 MHz (cellular mode) and
100 MHz (general mode) with a scan-shift mode, and holds eight SRAMs of the PDK.

![Floorplan of mannar_dif: SRAMs at the west, north and east edges, pin groups by edge, spare-cell groups over the standard-cell density](doc/figures/layout.png)

Floorplan of the final layout of release 1.1 (run 020, die 2464.56 x 1232.28 um): the eight SRAMs with their instance
names and signal-pin edges, the signal pins by edge and port group, the 83 spare-cell groups, and the standard-cell
density as a tone; routing and fill are left out. [doc/figures/layout_density.png](doc/figures/layout_density.png)
shows placement and routing density. Both are drawn by `make picture` from the final database.

## Releases

Releases are named by commit, because a tag does not travel with the branch. The [list of releases](doc/releases.rst)
gives each with its run, its tool and kit versions and the digests of its base layers.

| Release | Commit | Release run | Content |
|---|---|---|---|
| 1.1 | d84d57f | 020 | spare cells, ECO stage that routes only the changed nets, fill, LEF antenna figures, clock distortion at its cause, a placement order that no longer follows memory addresses; RTL unchanged |
| 1.0 | 946d944 (tagged `v1.0`) | 017 | first signed-off layout and hand-off views |

Release 1.1 was built by run 020 from a clean checkout of commit d84d57f inside the project folder with an empty build
folder, with `make signoff` and `make handoff` on 8 flow threads ([runs/020-release.rst](runs/020-release.rst)). The
sign-off gave **SIGNOFF OPEN**, not SIGNOFF PASS: 28 checks passed in the cellular, general and shift modes at the
slow, typical and fast corners, and the one open item is the kit's global TopMetal2 density rule (TM2.c), which the
block cannot meet because TopMetal2 is the chip's layer (`signoff/pending`). The project's own checks and every
hand-off check passed. The RTL is frozen at commit ee94a32, as in release 1.0. Runs 019 and 020 wrote the same DEF on
this machine (AMD EPYC, 15 cores).

## Targets and results

Each figure names the run that gave it; runs are recorded in [runs/](runs/README.rst).

| Target | Limit | Release 1.1 | Release 1.0 | Run | State |
|---|---|---|---|---|---|
| Throughput at the widest RBW | 4.0 cycles a sample | 4.000 | 4.000 | 020, bench `test=workload` | met |
| Latency, west register to east register | 22 edges | 21 | 21 | 020, bench `test=workload` | met |
| Clock-switch test | 20 switches, traces match, under 50,000 cycles, phase 4.0 ns | 20 switches, 21,447 cycles, 4.069 ns | the same | 020, [switch test results](doc/switch_test.rst) | met |
| Shortest core-clock phase, static timing | 4.0 ns (4.029 ns with the 40 ps distortion budget) | 4.043 / 4.051 / 4.058 ns | 4.006 / 4.032 / 4.041 ns | 020, `scripts/clock/pulse.tcl` | met |
| Duty-cycle distortion, worst, slow | 40 ps budget | 26.3 / 32.9 ps (clk_a / clk_b) | 63 ps | 020, `scripts/clock/distortion.tcl` | met |
| Insertion delay from clk_a / clk_b | 2.7 ns | 2.175 / 2.178 ns | 2.254 / 2.268 ns | 020, `scripts/clock/insertion.tcl` | met |
| Insertion of the two pins within | 0.3 ns | 0.003 ns | 0.014 ns | 020 | met |
| Skew at core sinks, spare flops included | 0.6 ns | 0.520 ns (7,455 sinks) | 0.487 ns | 020 | met |
| Setup, every mode and corner | 0 ns | +0.254 ns (cellular, slow) | +0.484 ns | 020, sign-off | met |
| Hold, every mode and corner | 0 ns | +0.094 ns (shift, fast) | +0.032 ns | 020, sign-off | met |
| Hold at the east outputs, fast | 0 ns | +0.194 ns (general, `vid_data[5]`), every `vid_*` port kept its three delay cells | +0.032 ns | 020, `make east-hold` | met |
| Slew, capacitance, fanout | Liberty | clean | clean | 020, sign-off | met |
| Routing, LVS, parasitics, antennas | clean | clean | clean | 020, sign-off | met |
| DRC, kit deck | clean | 0 markers | 0 | 020, sign-off | met |
| DRC, the kit's extra rules | clean | 0 markers of 862 rules | 0 (run on its GDS in run 022) | 022 | met |
| Density, the kit's rules on the filled GDS | clean | every rule but TM2.c (TopMetal2 0% against 25%) | not run | 020, sign-off | open |
| Static IR drop | 2% per rail | 0.041% (262 feed points) | 0.038% | 020, sign-off | met |
| Power at the sustained sweep | | 43.7 mW (typical corner) | 42.3 mW | 020, sign-off | |
| Outline | 2:1, 53% start; at most 3,037,100 um2 | 2464.56 x 1232.28 um (3,037,028 um2) | the same | 020, sign-off goal | met |
| Utilization of the core | 53% start | 58.4% logic cells and SRAMs, 59.1% with the spares | 58.4% | 020, `scripts/handoff/spare_map.tcl` | |
| Size | planned 57,300 logic cells | 57,300 logic cells, and 1,487 spare cells (22,174 um2, 2.0% of the logic area) apart | 57,300, no spares | 020, sign-off | as planned |
| Spare reach | every cell within about 150 um of a group | 148 um | none | 020, `make flow-check` | met |
| Scan chains | 7 balanced within 10%, 1 control | 1,039-1,040 flops, 181; shift simulation passes | the same | 020, `make scan-sim` | met |
| Four-state outputs after reset | no X | 5 port groups clean | the same | 020, `make xcheck` | met |
| Coverage | 90% lines and branches | 99.09% / 98.59% | 99.09% / 98.60% | 020, sign-off | met |
| Mutants | 85% (70% control) | 93.3% / 80% | the same | 020, sign-off | met |
| Trial ECO, nets rerouted | the nets changed (4) | 4, with 73,422 other nets held | whole design | 021 | met |
| Hand-off constraints read back | sign-off's slack within 5 ps | 12 slacks within 0.1 ps | within 0.4 ps | 020, `make handoff` | met |
| East window, smallest margin | 0 | 0.326 ns (general, fast, early side) | 0.132 ns | 020, `make handoff` | met |

The first plan estimated about 32,000 logic cells. The frozen design has 57,300, because `LANES` = 2 is needed for eight
taps at four core cycles a sample (one lane gives only four), and because the channel-power result file of two banks
is 2,048 flops. Section 1.1 of the specification gives the size by unit.

## What is closed and what is open

Closed at release 1.1: the spare cells, in the flow and the hand-off (`mannar_dif.spares.txt`), clocked as sinks of the
tree; an ECO stage that routes only the changed nets with every other net held, shown by a trial ECO of no function
and its own sign-off with `[frozen]`; base-layer digests of each release and a check that stops a metal-only ECO on a
changed base layer; the kit's fill and density rules; the kit's extra DRC rules; antenna figures on every LEF pin;
the east hold delays kept through every repair; the clock distortion within its 40 ps budget at its cause; a
placement that no longer depends on the machine's memory layout.

Open, each with its figure and cause:

- **Not signed off: TopMetal2 density.** The kit's rule TM2.c asks for 25% TopMetal2 over the whole layout, and the
  block has 0%, because TopMetal2 is the chip's layer and stays free in the LEF. The chip's straps and fill over the
  block must meet it. It stands in `signoff/pending`, so release 1.1 is SIGNOFF OPEN rather than SIGNOFF PASS.
- Fill is in the GDS only, and the sign-off extracts the database, so the signed-off timing leaves it out. Measured
  as grounded wires, the pessimistic bound, it adds 14.1% of net capacitance and takes the worst setup slack of release
  1.1 from +0.254 to +0.077 ns at the slow corner (run 020's layout, `make fill-rc`, specification section 11.6). The
  chip team should extract the filled layout before tape-out.
- The trial ECO's sign-off had no record row for its configuration; its run wrote one (run 021).
- A rebuild on another machine was reproduced here by placing the clock switch in a predicted order, not by a second
  machine. The stages from antenna repair on were not rerun under varied thread counts.
- The releases do not carry their routed layout in the repository, because committed routed databases and GDS are out
  of the project's scope. An ECO of a release rebuilds its layout from the release commit and stops unless the base
  layers match the release's digests.
- Release 1.0's KLayout, flow-script and kit versions were not recorded by its run; the list of releases gives this
  machine's.
- The static drop holds for TopMetal2 rows 300 um apart (specification section 11.3); a coarser chip grid needs the
  analysis again at the top.
- Power (43.7 mW) leaves out glitches, because its activity comes from a simulation without cell delays.
- Skew rose from 0.487 to 0.520 ns, because the inverters behind the clock gates sit among their registers.
- Capture in test mode is not a sign-off mode; the integration notes (section 6) say what the chip's test constraints
  must cover.
- The hand-off constraints use one reference register for each clock's port budgets at all corners (integration notes
  7.1).
- The SRAMs are the kit's black boxes in DRC and LVS.

Area to recover after release (RTL changes, not made): a folded squarer in `mag_squared` would save about 1,300 logic
cells (12,300 um2), from a trial synthesis of the unit alone.

## Hand-off

`make handoff` writes into `build/handoff`, from the final database, and checks each view:

| File | Content | Check |
|---|---|---|
| `mannar_dif.gds` | layout with its fill | sign-off DRC, density and LVS |
| `mannar_dif.lef` | abstract, obstructions with the pins cut out, antenna figures on every signal pin | `scripts/handoff/check_lef.tcl` |
| `mannar_dif.v` | final netlist, spares included | sign-off equivalence and gate simulation |
| `mannar_dif_{slow,typ,fast}.spef` | parasitics for each RC corner, without the fill | typ equals the sign-off's extraction |
| `mannar_dif_{cellular,general,shift}.sdc` | stand-alone constraints of each mode | `scripts/handoff/check_sdc.tcl`, read back in a fresh timer |
| `mannar_dif_{cellular,general}_{slow,typ,fast}.lib` | Liberty views | `scripts/handoff/check_model.tcl`, and the east window |
| `mannar_dif.scan_chains.txt` | scan chain order | |
| `mannar_dif.spares.txt` | every spare by instance, cell, place and, for a flop, clock domain | `scripts/handoff/spare_map.tcl` |

The [integration notes](doc/integration.rst) describe pins, supply, clocks and the switch procedure, resets, test, the
views, the spares and the figures, and the [clock-switch test results](doc/switch_test.rst) give every switch of the
test. A change after release follows specification section 14.2: `make eco-trial` and the ECO's own sign-off
configuration `signoff/mannar_dif_eco.toml`.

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
| `eco/` | ECO scripts: held-net splice and comparison, and the trial ECO |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and a record of each |

## Tools

The build needs the machine's `signoff` command (the project's sign-off), OpenROAD with OpenSTA (`openroad`, `sta`),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in
`$PDK_ROOT`, and Python 3 with docutils. The picture also needs the DejaVu Sans font.

## Test

```
make ci
```

This runs the model's self-checks and regenerates the cases, `signoff run signoff/mannar_dif.toml --only
lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement and the spare cells, the floorplan, spare
and scan check and its bad input, a check that the supply feed points of the sign-off configuration match the power
grid, and `signoff run --early` on the placed database.

`make signoff` rebuilds the whole layout from a clean checkout, fills its GDS, runs the sign-off command in full and
then the project's own checks and reports (insertion and skew, core-clock phases and distortion, scan shift
simulation, four-state reset check, east-output hold, stage figures and machine). `make handoff` then writes and
checks the hand-off views. `make eco-trial` runs the trial ECO on the final layout after the base-layer check, and
`signoff run signoff/mannar_dif_eco.toml` signs it off; `signoff run signoff/mannar_dif_extra.toml --only drc` runs the
kit's extra DRC rules. `make release-versions` and `make release-record` fill the list of releases. `make
switch-report SWITCH_RUN=NNN` writes the switch test results from a sign-off run's logs, `make unit-size` the size
table, `make fill-rc` the fill's effect on timing, and `make picture` the layout pictures. The project's own checks
are each seen to fail on bad inputs: `make lef-check-cases`, `handoff-sdc-fault`, `east-window-fault`,
`switch-report-fault`, `scan-sim-fault`, `xcheck-fault`, `floorplan-check-fault`, `east-hold-fault`,
`eco-route-fault`, `base-check-fault` and `fill-rules-fault`.
