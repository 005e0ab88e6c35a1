# Mannar-DIF

Mannar-DIF is the digital IF back end of a benchtop spectrum analyzer ASIC: a time-shared resolution-bandwidth FIR,
log-video detector, trace store with max hold and averaging, and an ACLR and emission-mask engine, with an AXI4-Lite
host port. It is one flat hardened block, `mannar_dif`, on IHP SG13G2, timed at 122.88 MHz (cellular mode) and
100 MHz (general mode) with a scan-shift mode, and holds eight SRAMs of the PDK.

![Floorplan of mannar_dif: SRAMs at the west, north and east edges, pin groups by edge, standard-cell density between them](doc/figures/layout.png)

Floorplan of the final layout of run 014 (die 2464.56 x 1232.28 um): the eight SRAMs with their instance names and
signal-pin edges, the signal pins by edge and port group, and the standard-cell density as a tone; routing is left out.
[doc/figures/layout_density.png](doc/figures/layout_density.png) shows placement and routing density. Both are drawn
by `make picture` from the final database.

## Release 1.0

This is release 1.0 of `mannar_dif`: commit 946d944, tagged `v1.0`. Its release run (run 017) built that commit from a
clean checkout inside the project folder with an empty build folder: `make signoff` gave SIGNOFF PASS with 30 checks
passed (lock, goals and record among them; four had nothing to judge) in the cellular, general and shift modes at the
slow, typical and fast corners, the project's own checks passed, and `make handoff` wrote every hand-off view and
passed every check of them, in 69 minutes in all ([runs/017-release.rst](runs/017-release.rst)). `signoff/pending` is
empty. The RTL is frozen at commit ee94a32, and the layout is that of runs 014 to 017, which repeat each other exactly.

## Targets and results

Each figure names the run that gave it; runs are recorded in [runs/](runs/README.rst). Run 017 is the release run;
the worst SRAM slew and load were read from run 014's reports, whose layout is the same.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput at the widest RBW | 4.0 cycles a sample | 4.000 | 017, bench `test=workload` | met |
| Latency, west register to east register | 22 edges | 21 | 017, bench `test=workload` | met |
| Clock-switch test | 20 switches between sweeps, traces match, under 50,000 core cycles, phase 4.0 ns | 20 switches, each followed by a matching sweep; 21,447 cycles; 4.069 ns; RTL, synthesized and final netlists | 017, [switch test results](doc/switch_test.rst) | met |
| Shortest core-clock phase, static timing | 4.0 ns | 4.006 / 4.032 / 4.041 ns (slow / typ / fast) | 017, `scripts/clock/pulse.tcl` | met |
| Insertion delay from clk_a / clk_b | 2.7 ns | 2.254 / 2.268 ns | 017, `scripts/clock/insertion.tcl` | met |
| Insertion of the two pins within | 0.3 ns | 0.014 ns | 017 | met |
| Skew at core sinks | 0.6 ns | 0.487 ns | 017 | met |
| Setup, every mode and corner | 0 ns | +0.484 ns (cellular, slow) | 017, sign-off | met |
| Hold, every mode and corner | 0 ns | +0.032 ns (general, fast, `vid_user[1]`) | 017, sign-off | met |
| Slew, capacitance, fanout | Liberty | worst SRAM input 0.476 ns (0.595), SRAM output 55.4 fF (64) | 014, sign-off | met |
| Routing, LVS, parasitics | clean | clean | 017, sign-off | met |
| DRC (kit deck, without the extra rules) | clean | 0 | 017, sign-off | met, see below |
| Antennas | clean | 0 | 017, sign-off | met |
| Static IR drop | 2% per rail | 0.038% (262 feed points) | 017, sign-off | met, see below |
| Power at the sustained sweep | | 42.3 mW (typical corner) | 017, sign-off | |
| Outline | 2:1, 53% start; at most 3,037,100 um2 | 2464.56 x 1232.28 um (3,037,028 um2), 52.8% start, 58.4% final | 017, sign-off goal | met |
| Size | planned 57,300 logic cells (specification 1.1) | 57,300 logic cells, buffers and ties aside | 017, sign-off | as planned |
| Scan chains | 7 balanced within 10%, 1 control | 1,039-1,040 flops, 181; shift simulation passes | 017, `make scan-sim` | met |
| Four-state outputs after reset | no X | 5 port groups clean | 017, `make xcheck` | met |
| Coverage | 90% lines and branches | 99.09% / 98.60% | 017, sign-off | met |
| Mutants | 85% (70% control) | 93.3% / 80% | 017, sign-off | met |
| Hand-off constraints read back | sign-off's slack within 5 ps | 12 slacks within 0.4 ps | 017, `make handoff` | met |
| Hand-off views against flat timing | 20 ps | 0.8 ps | 017, `make handoff` | met |

The first plan estimated about 32,000 logic cells. The frozen design has 57,300, because `LANES` = 2 is needed for eight
taps at four core cycles a sample (one lane gives only four), and because the channel-power result file of two banks
is 2,048 flops. Section 1.1 of the specification gives the size by unit, from unit syntheses of the frozen RTL
(`make unit-size`), and makes the frozen design's size the planned one.

## What is closed and what is open

Closed at this release: sign-off in all three modes at every corner under the locked limits and the outline goal; the
switch test with a compared sweep after each of twenty switches, in RTL and on both netlists; the worst setup, hold and
trace read-modify-write paths on record (runs/014-signoff-pass.rst); the port clocks and mode case analysis of the
Liberty views taken from the mode constraints themselves; stand-alone hand-off constraints, parasitics for every RC
corner, a checked LEF and the integration notes.

Open, each with its figure and cause:

- DRC ran the kit's KLayout deck without its extra rules (`[decks] extra_rules = false`, which run for over an hour on
  one core at this size) and without metal density, which the sign-off command does not check. The SRAMs are the
  kit's black boxes in DRC and LVS.
- The static drop of 0.038% holds for the chip's TopMetal2 straps crossing the block's TopMetal1 pins in rows 300 um
  apart (specification section 11.3); a coarser chip grid needs the analysis again at the top.
- Power (42.3 mW) leaves out glitches, because its activity comes from a simulation without cell delays.
- Hold at `vid_user[1]` is +0.032 ns in the general mode at the fast corner. The flow's global-route setup repair
  removed one of its three east delay cells; restoring it would add about 0.25 ns of hold for about 0.6 ns of the port's
  1.7 ns of setup slack (runs/014-signoff-pass.rst). The signed-off layout is not changed for it.
- The pin-to-switch segment of the insertion budget takes 0.663 / 0.677 ns (clk_a / clk_b, run 014) against the plan's
  0.65 ns; the total insertion of 2.254 / 2.268 ns is within its 2.7 ns.
- The hand-off LEF has no antenna figures for its pins, so a chip-level antenna check cannot count the block's side of
  a net that joins a block pin.
- Capture in test mode is not a sign-off mode; the integration notes (section 6) say what the chip's test constraints
  must cover.
- The hand-off constraints use one reference register for each clock's port budgets at all corners, where the sign-off
  picks one at each corner; port-path slack differs from the sign-off's by 3.4 ps at most (integration notes 7.1).
- An ECO round routes the whole design again, which took 70 minutes with its antenna rounds in a trial on run 013.

Area to recover after release (RTL changes, not made): `mag_squared` already splits each 24-bit square into two 12-bit
halves and forms their cross product once, but builds each half square as a full partial-product array. A folded
squarer would save about 1,300 logic cells (12,300 um2), from a trial synthesis of the unit alone with the variant
matched against the RTL in simulation. One shared carry-save tree module in place of the six trees written
out in `mac_lane`, `log_convert`, `trace_detect` and `video_filter` saves no cells in trial syntheses (within 50 cells
either way) and would only remove about 150 lines of repeated code.

## Hand-off

`make handoff` writes into `build/handoff`, from the final database, and checks each view:

| File | Content | Check |
|---|---|---|
| `mannar_dif.gds` | layout | sign-off DRC and LVS |
| `mannar_dif.lef` | abstract, obstructions with the pins cut out | `scripts/handoff/check_lef.tcl` |
| `mannar_dif.v` | final netlist | sign-off equivalence and gate simulation |
| `mannar_dif_{slow,typ,fast}.spef` | parasitics for each RC corner | typ equals the sign-off's extraction |
| `mannar_dif_{cellular,general,shift}.sdc` | stand-alone constraints of each mode | `scripts/handoff/check_sdc.tcl`, read back in a fresh timer |
| `mannar_dif_{cellular,general}_{slow,typ,fast}.lib` | Liberty views | `scripts/handoff/check_model.tcl`, and the east window |
| `mannar_dif.scan_chains.txt` | scan chain order | |

The [integration notes](doc/integration.rst) describe pins, supply, clocks and the switch procedure, resets, test, the
views and the figures, and the [clock-switch test results](doc/switch_test.rst) give every switch of the test.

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
| `scripts/` | own checks and reports: clock, scan, four-state, hand-off, size, timing paths, switch report, picture |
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
lock,design,bench,coverage,mutants`, synthesis, floorplan and global placement, the floorplan and scan check, a check
that the supply feed points of the sign-off configuration match the power grid, and `signoff run --early` on the placed
database.

`make signoff` rebuilds the whole layout from a clean checkout, runs the sign-off command in full and then the
project's own checks (insertion and skew, core-clock phases, scan shift simulation, four-state reset check). `make
handoff` then writes and checks the hand-off views. `make switch-report SWITCH_RUN=NNN` writes the switch test results
from a sign-off run's logs, `make unit-size` the size table, and `make picture` the layout pictures. The project's own
checks are each seen to fail on bad inputs: `make lef-check-cases`, `handoff-sdc-fault`, `east-window-fault`,
`switch-report-fault`, `scan-sim-fault` and `xcheck-fault`.
