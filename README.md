# Mannar-DIF

Mannar-DIF is the digital IF back end of a benchtop spectrum analyzer ASIC: a time-shared resolution-bandwidth FIR,
log-video detector, trace store with max hold and averaging, and an ACLR and emission-mask engine, with an AXI4-Lite
host port. It is one flat hardened block, `mannar_dif`, on IHP SG13G2, timed at 122.88 MHz (cellular mode) and
100 MHz (general mode) with a scan-shift mode, and holds eight SRAMs of the PDK.

![Floorplan of mannar_dif: SRAMs at the west, north and east edges, pin groups by edge, spare-cell groups over the standard-cell density](doc/figures/layout.png)

Floorplan of the final layout of release 1.2 (run 024, the switch-done ECO on release 1.1's layout, die 2464.56 x
1232.28 um): the eight SRAMs with their instance names and signal-pin edges, the signal pins by edge and port group, the
83 spare-cell groups, and the standard-cell density as a tone; routing and fill are left out. [doc/figures/layout_density.png](doc/figures/layout_density.png)
shows placement and routing density. Both are drawn by `make picture` from the final database.

## Releases

Releases are named by commit, because a tag does not travel with the branch, and no tag is kept in the repository. The
[list of releases](doc/releases.rst) gives each with its run, its tool and kit versions, the digests of its base layers
and, for an ECO release, the mask layers that changed.

| Release | Commit | Release run | Content |
|---|---|---|---|
| 1.2 | 23d80b6 | 024 | switch-done interrupt (`CLK_STATUS[2]` SWITCH_DONE, `CLK_SEL[1]` SWITCH_IE, a new `irq` term) as a metal-only ECO on release 1.1's spare cells; only Metal1 to Metal5 and Via1 to Via4 change |
| 1.1 | d84d57f | 020 | spare cells, ECO stage that routes only the changed nets, fill, LEF antenna figures, clock distortion at its cause, a placement order that no longer follows memory addresses; RTL unchanged |
| 1.0 | 946d944 | 017 | first signed-off layout and hand-off views |

Release 1.2 was built by run 024 from a clean checkout of commit 23d80b6 inside the project folder with an empty build
folder, with `make signoff` and `make handoff` on 8 flow threads ([runs/024-release.rst](runs/024-release.rst)).
`make signoff` rebuilt release 1.1, which gave **SIGNOFF PASS** with its own configuration (29 checks) and release 1.1's
base-layer digests, and then made the ECO, whose sign-off gave **SIGNOFF PASS** (30 checks, `nets_rerouted` = 63,
nothing added, removed, resized or moved). The block is judged as a block. The kit's density rules ran once on the
filled GDS of release 1.2 (run 026), where the chip's TopMetal2 rule TM2.c is the one open item, and the kit's extra
DRC rules ran once as well (run 025). The project's own checks and every hand-off check passed. The frozen RTL and
testbench (commit ee94a32) are unchanged; release 1.2's function is the patched copy of `eco/switch_done`. Before the
release, release 1.1 was rebuilt from its own commit d84d57f ([run 023](runs/023-base-rebuild.rst)): its 23 base
layers have release 1.1's digests and all 42 layers equal run 020's GDS. That machine was of the same kind as run 020's
(AMD EPYC, 15 cores), so nothing is claimed across kinds of machine. Every figure below and the picture come from run
024 of commit 23d80b6 unless the row names another run.

## Targets and results

Each figure names the run that gave it; runs are recorded in [runs/](runs/README.rst).

| Target | Limit | Release 1.2 | Release 1.1 | Run | State |
|---|---|---|---|---|---|
| Throughput at the widest RBW | 4.0 cycles a sample | 4.000 | 4.000 | 024, bench `test=workload` | met |
| Latency, west register to east register | 22 edges | 21 | 21 | 024, bench `test=workload` | met |
| Clock-switch test | 20 switches, traces match, under 50,000 cycles, phase 4.0 ns | 20 switches, 21,898 cycles, 4.069 ns, SWITCH_DONE and `irq` checked after every switch | 20 switches, 21,447 cycles, 4.069 ns | 024, [switch test results](doc/switch_test.rst) | met |
| Shortest core-clock phase, static timing | 4.0 ns (4.029 ns with the 40 ps distortion budget) | 4.043 / 4.051 / 4.058 ns | the same | 024, `scripts/clock/pulse.tcl` | met |
| Duty-cycle distortion, worst, slow | 40 ps budget | 26.3 / 32.9 ps (clk_a / clk_b) | the same | 024, `scripts/clock/distortion.tcl` | met |
| Insertion delay from clk_a / clk_b | 2.7 ns | 2.175 / 2.178 ns | the same | 024, `scripts/clock/insertion.tcl` | met |
| Insertion of the two pins within | 0.3 ns | 0.003 ns | the same | 024 | met |
| Skew at core sinks, spare flops included | 0.6 ns | 0.520 ns (7,455 sinks) | the same | 024 | met |
| Setup, every mode and corner | 0 ns | +0.254 ns (cellular, slow) | +0.254 ns | 024, sign-off | met |
| Hold, every mode and corner | 0 ns | +0.093 ns (shift, fast) | +0.094 ns | 024, sign-off | met |
| Hold at the east outputs, fast | 0 ns | +0.194 ns (general, `vid_data[5]`) | +0.194 ns | 024, `make east-hold` | met |
| Slew, capacitance, fanout | Liberty | clean | clean | 024, sign-off | met |
| Routing, LVS, parasitics, antennas | clean | clean | clean | 024, sign-off | met |
| DRC, kit deck | clean | 0 markers | 0 | 024, sign-off | met |
| DRC, the kit's extra rules | clean | 0 markers of 862 rules | 0 markers of 862 rules (run 022) | 025 | met |
| Density, the kit's rules on the filled GDS | clean | every rule but TM2.c (TopMetal2 0% against 25%, the chip's layer) | the same | 026, `signoff/mannar_dif_density.toml` | open, chip's item |
| Static IR drop | 2% per rail | 0.041% (262 feed points) | 0.041% | 024, sign-off | met |
| Power at the sustained sweep | | 43.7 mW (typical corner) | 43.7 mW | 024, sign-off | |
| Outline | 2:1, 53% start; at most 3,037,100 um2 | 2464.56 x 1232.28 um (3,037,028 um2) | the same | 024, sign-off goal | met |
| Utilization of the core | 53% start | 58.4% logic cells and SRAMs, 59.1% with the spares | 58.4%, 59.1% with the spares | 024, `scripts/handoff/spare_map.tcl` | |
| Size | planned 57,300 logic cells | 57,300 logic cells in the layout, 26 of the 1,487 spare cells used; the patched RTL synthesizes alone to 57,517 | 57,300, 1,487 spares | 024, sign-off | as planned |
| Metal-only ECO | no cell added, moved or resized; only Metal1 to Metal5 and Via1 to Via4 change | 0 cells added, removed, resized or moved; 13 of 42 layers changed, all metal and via | | 024, `[frozen]` and `make mask-diff` | met |
| ECO nets rerouted | the nets that the route lists | 63 (60 of the netlist change, 3 held nets released), 73,390 held | 4 (trial, run 021) | 024, sign-off goal | met |
| Base layers of the ECO's start and GDS | release 1.1's digests | 23 of 23 equal, start and filled ECO GDS | | 024, `make base-check` | met |
| Scan chains | 7 balanced within 10%, 1 control | 1,039-1,040 flops, 181; shift simulation passes | the same | 024, `make scan-sim` | met |
| Four-state outputs after reset | no X | 5 port groups clean | the same | 024, `make xcheck` | met |
| Coverage | 90% lines and branches | 99.09% / 98.61% (patched RTL) | 99.09% / 98.59% | 024, sign-off | met |
| Mutants | 85% (70% control) | 93.3% / 80% (patched RTL) | the same | 024, sign-off | met |
| Hand-off constraints read back | sign-off's slack within 5 ps | 12 slacks within 0.2 ps | 12 slacks within 0.1 ps | 024, `make handoff` | met |
| East window, smallest margin | 0 | 0.326 ns (general, fast, early side) | 0.326 ns (general, fast, early side) | 024, `make handoff` | met |

The first plan estimated about 32,000 logic cells. The frozen design has 57,300, because `LANES` = 2 is needed for eight
taps at four core cycles a sample (one lane gives only four), and because the channel-power result file of two banks
is 2,048 flops. Section 1.1 of the specification gives the size by unit.

## What is closed and what is open

Closed at release 1.2: the switch-done interrupt, specified in the interface description (section 4.1 and the outcome
table) with the rule that a switch's own write clears the bit; its RTL and testbench as patches on copies of the frozen
files; a netlist ECO that taps release 1.1's netlist and uses 26 spare cells with no cell added, moved or resized; a
held-net route that releases held nets caught in a routing violation and routes them in a new session; release 1.1
rebuilt with equal digests before the ECO and the ECO's own filled GDS held to them; a mask comparison of every layer;
the block signed off as a block, with SIGNOFF PASS for the rebuilt release 1.1 and for the ECO; a hand-off from the ECO
layout whose spare map marks the spares used.

Open, each with its figure and cause:

- **TopMetal2 density, the chip's item.** The kit's global rule TM2.c asks for 25% TopMetal2, and the block has 0%
  because TopMetal2 is the chip's layer and stays free in the LEF. It is open only in the density configuration
  (`signoff/mannar_dif_density.toml`, run 026, `signoff/pending`); the integration notes (section 2.1) give the
  759,300 um2 of TopMetal2 that the chip must bring over the block.
- The three new registers are spare flops, which are not on the scan chains. About 170 stuck-at faults of the 25 flops and gates
  of the change are lost to scan test, a count of pins rather than a pattern generator's figure (integration notes,
  section 6).
- A `CLK_SEL` write that selects a stopped source while the core runs stops the core clock, and the host port then
  waits for the core with no time-out, so no second `CLK_SEL` write can be taken until that clock runs. This holds in
  release 1.1 too. The testbench makes the second write during a switch with the core in reset, where writes are taken
  at once.
- The spare-diode path of the ECO's route was never needed, so it has not run. The release of held nets in a routing
  violation ran in run 024 (3 nets).
- The bench runs take 46 s together in run 024 (55 s before the patch, under load), over the 40 s that keeps gate
  simulation and mutants quick. No run was dropped.
- The sign-off's mutant draw of run 024 put no mutant in the new logic; 26 hand-made faults of the new logic were each
  caught by the patched bench (switch, resets, events and general runs), on the RTL only. Six drawn mutants survive in
  frozen modules (`video_filter`, `channel_power`, `trace_detect`, `log_convert`); five of them were analysed in run 005,
  and `u_video.product_sum_b[9]` stuck at 1 was not analysed.
- Fill is in the GDS only, and the sign-off extracts the database, so the signed-off timing leaves it out. Measured
  as grounded wires, the pessimistic bound, it adds 14.1% of net capacitance and takes the worst setup slack from
  +0.254 to +0.077 ns at the slow corner (run 020's layout, `make fill-rc`, specification section 11.6). The chip team
  should extract the filled layout before tape-out.
- Release 1.1 was rebuilt on a machine of the same kind as run 020's (AMD EPYC, 15 cores, run 023), so no second kind
  of machine has confirmed the placement order fix.
- The releases do not carry their routed layout in the repository, because committed routed databases and GDS are out
  of the project's scope. An ECO of a release rebuilds its layout from the release commit and stops unless the base
  layers match the release's digests.
- Release 1.0's KLayout, flow-script and kit versions were not recorded by its run; the list of releases gives this
  machine's.
- The static drop holds for TopMetal2 rows 300 um apart (specification section 11.3); a coarser chip grid needs the
  analysis again at the top.
- Power (43.7 mW) leaves out glitches, because its activity comes from a simulation without cell delays.
- Skew is 0.520 ns, because the inverters behind the clock gates sit among their registers.
- Capture in test mode is not a sign-off mode; the integration notes (section 6) say what the chip's test constraints
  must cover.
- The hand-off constraints use one reference register for each clock's port budgets at all corners (integration notes
  7.1).
- The SRAMs are the kit's black boxes in DRC and LVS.

Area to recover after release (RTL changes, not made): a folded squarer in `mag_squared` would save about 1,300 logic
cells (12,300 um2), from a trial synthesis of the unit alone.

## Hand-off

`make handoff` writes into `build/handoff`, from the ECO's final database, and checks each view:

| File | Content | Check |
|---|---|---|
| `mannar_dif.gds` | layout with its fill | sign-off DRC and LVS, density in its own configuration |
| `mannar_dif.lef` | abstract, obstructions with the pins cut out, antenna figures on every signal pin | `scripts/handoff/check_lef.tcl` |
| `mannar_dif.v` | final netlist, spares included | sign-off equivalence and gate simulation |
| `mannar_dif_{slow,typ,fast}.spef` | parasitics for each RC corner, without the fill | typ equals the sign-off's extraction |
| `mannar_dif_{cellular,general,shift}.sdc` | stand-alone constraints of each mode | `scripts/handoff/check_sdc.tcl`, read back in a fresh timer |
| `mannar_dif_{cellular,general}_{slow,typ,fast}.lib` | Liberty views, each written in a session of its own corner | `scripts/handoff/check_model.tcl`, and the east window |
| `mannar_dif.scan_chains.txt` | scan chain order | |
| `mannar_dif.spares.txt` | every spare by instance, cell, place, clock domain of a flop, and whether the ECO used it | `scripts/handoff/spare_map.tcl` |

The [integration notes](doc/integration.rst) describe pins, supply, clocks and the switch procedure with SWITCH_DONE,
resets, test, the views, the spares and the figures, and the [clock-switch test results](doc/switch_test.rst) give
every switch of the test with its SWITCH_DONE check. A change after release follows specification section 14.2: the
patches and netlist script in `eco/NAME`, `make eco-layout` on the rebuilt release, and the ECO's own sign-off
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
| `eco/` | ECO scripts: patched-copy design file, held-net splice and comparison, and the switch-done ECO (RTL and testbench patches, netlist script) |
| `signoff/` | sign-off configurations (release, ECO, density, extra rules), locked limits and the pending list |
| `runs/` | table of runs and a record of each |

## Tools

The build needs the machine's `signoff` command (the project's sign-off), OpenROAD with OpenSTA (`openroad`, `sta`),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in
`$PDK_ROOT`, Python 3 with docutils, and `patch`, which applies an ECO's patches to copies of the frozen sources.
The picture also needs the DejaVu Sans font.

## Test

```
make ci
```

This runs the model's self-checks and regenerates the cases, applies the ECO's patches to copies (`make eco-source`,
which needs `patch`), `signoff run signoff/mannar_dif_eco.toml --only lock,design,bench,coverage,mutants` on the patched
RTL and testbench, synthesis, floorplan, global placement and the spare cells, the floorplan, spare and scan check and
its bad input, a check that the supply feed points of the sign-off configuration match the power grid, and `signoff run
--early` on the placed database.

`make signoff` rebuilds release 1.1's layout from a clean checkout, fills its GDS and runs `signoff run
signoff/mannar_dif.toml` on it, then makes the switch-done ECO (`make eco-source eco-synth eco-layout`: patched copy,
its synthesis as the equivalence reference, base-layer check of the start, netlist change on spares, held-net route,
filled GDS and its base-layer check), runs `signoff run signoff/mannar_dif_eco.toml`, and then the project's own checks
and reports on the ECO's layout (insertion and skew, core-clock phases and distortion, scan shift simulation, four-state
reset check, east-output hold, stage figures and machine). `make handoff` then writes and checks the hand-off views.
`signoff run signoff/mannar_dif_density.toml --only drc` and `signoff run signoff/mannar_dif_extra.toml --only drc`,
each with its own `--out`, run the kit's density and extra rules once on a release's layout. `make mask-diff` compares
every layer of the ECO's GDS with the start's. `make release-versions` and `make release-record` fill the list of
releases. `make switch-report SWITCH_RUN=NNN` writes the switch test results from a sign-off run's logs, `make
unit-size` the size table, `make fill-rc` the fill's effect on timing, and `make picture` the layout pictures. The
project's own checks are each seen to fail on bad inputs: `make lef-check-cases`, `handoff-sdc-fault`,
`east-window-fault`, `switch-report-fault`, `scan-sim-fault`, `xcheck-fault`, `floorplan-check-fault`,
`east-hold-fault`, `eco-route-fault`, `base-check-fault`, `mask-diff-fault` and `fill-rules-fault`.
