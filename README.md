# Mannar-DIF

Mannar-DIF is the digital IF back end of a benchtop spectrum analyzer ASIC: a time-shared resolution-bandwidth FIR,
log-video detector, trace store with max hold and averaging, and an ACLR and emission-mask engine, with an AXI4-Lite
host port. It is one flat hardened block, `mannar_dif`, on IHP SG13G2, timed at 122.88 MHz (cellular mode) and
100 MHz (general mode) with a scan-shift mode, and holds eight SRAMs of the PDK.

![Routed layout of mannar_dif: SRAMs on the west, north and east edges, logic between them](doc/figures/layout.png)

The picture shows the routed layout of run 014 (flow of commit 663dc9b, die 2464.56 x 1232.28 um).

The block is **signed off**: `signoff run signoff/mannar_dif.toml` gave SIGNOFF PASS on run 014, with 29 checks passed
(five had nothing to judge) in the cellular, general and shift modes at the slow, typical and fast corners, and the
project's own checks passed on the same database. The RTL is frozen at commit ee94a32. `signoff/pending` is empty. `make
signoff` in a fresh clone of commit 10cbdb1 (run 015) then rebuilt the layout from an empty build folder and gave
SIGNOFF PASS again, with the same figures (its record check matched all 18 of run 014's) and every own check passed.
That clone lay outside the project's folder, so its lock check had nothing to compare; run 014's lock check passed.

## Targets and results

Each figure names the run that gave it; runs are recorded in [runs/](runs/README.rst). Run 014 used the frozen RTL of
commit ee94a32 and the flow of commit 663dc9b.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput at the widest RBW | 4.0 cycles a sample | 4.000 | 014, bench `test=workload` | met |
| Latency, west register to east register | 22 edges | 21 | 014, bench `test=workload` | met |
| Clock-switch test, shortest core-clock phase | 4.0 ns | 4.069 ns (RTL); passes on the synthesized and final netlists | 014, bench and gate simulation `test=switch` | met |
| Shortest core-clock phase, static timing | 4.0 ns | 4.006 / 4.032 / 4.041 ns (slow / typ / fast) | 014, `scripts/clock/pulse.tcl` | met |
| Insertion delay from clk_a / clk_b | 2.7 ns | 2.254 / 2.268 ns | 014, `scripts/clock/insertion.tcl` | met |
| Insertion of the two pins within | 0.3 ns | 0.014 ns | 014 | met |
| Skew at core sinks | 0.6 ns | 0.487 ns | 014 | met |
| Setup, every mode and corner | 0 ns | +0.484 ns (cellular, slow) | 014, sign-off | met |
| Hold, every mode and corner | 0 ns | +0.032 ns (general, fast, `vid_user[1]`) | 014, sign-off | met |
| Slew, capacitance, fanout | Liberty | worst SRAM input 0.476 ns (0.595), SRAM output 55.4 fF (64) | 014, sign-off | met |
| Routing, LVS, parasitics | clean | clean | 014, sign-off | met |
| DRC (kit deck, without the extra rules) | clean | 0 | 014, sign-off | met, see below |
| Antennas | clean | 0 | 014, sign-off | met |
| Static IR drop | 2% per rail | 0.038% (262 feed points) | 014, sign-off | met, see below |
| Power at the sustained sweep | | 42.3 mW (typical corner) | 014, sign-off | |
| Outline | 2:1, 53% start | 2464.56 x 1232.28 um, 52.8% start, 58.4% final | 014 | met |
| Cells | about 32,000 | 57,300 logic cells, buffers and ties aside | 014, sign-off | over the plan, within the limit |
| Scan chains | 7 balanced within 10%, 1 control | 1,039-1,040 flops, 181; shift simulation passes | 014, `make scan-sim` | met |
| Four-state outputs after reset | no X | 5 port groups clean | 014, `make xcheck` | met |
| Coverage | 90% lines and branches | 99.09% / 98.60% | 014, sign-off | met |
| Mutants | 85% (70% control) | 93.3% / 80% | 014, sign-off | met |

The DRC ran the kit's KLayout deck (590 rules) without its extra rules (`[decks] extra_rules = false` in the sign-off
configuration) and without metal density, which the command did not check. The SRAMs are the kit's black boxes in DRC
and LVS. The static drop feeds each supply where the chip's TopMetal2 straps are assumed to cross the block's TopMetal1
pins, in rows 300 um apart (section 11.3 of the specification); a coarser chip grid needs the analysis again at the top.
Power leaves out glitches, because its activity comes from a simulation without cell delays.

Still open: the logic is 57,300 cells against the plan's estimate of 32,000; the carry-save reduction trees are written
out in five units (`duplicates` lists them); the pin-to-switch segment of the insertion budget takes 0.663 / 0.677 ns
(clk_a / clk_b, run 014, `scripts/clock/insertion.tcl`) against its 0.65 ns, which the tree's share absorbs (the total
insertion is met); `sdc/timing_model.sdc` repeats the clock periods of the mode constraints; and an ECO round routes the
whole design again, which took 70 minutes with its antenna rounds in a trial on run 013.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface description, design review, figures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | cases generated by the model |
| `sdc/` | constraints by mode, and the flow's constraints |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | own checks: clock insertion, skew and pulse width, floorplan and scan |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and a record of each |

## Tools

The build needs the machine's `signoff` command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3.

## Test

```
make ci
```

This runs the model's self-checks and regenerates the cases, `signoff run signoff/mannar_dif.toml --only
lock,design,bench,coverage,mutants`, synthesis, floorplan and global placement, the floorplan and scan check, a check
that the supply feed points of the sign-off configuration match the power grid, and `signoff run --early` on the placed
database. `make signoff` rebuilds the whole layout from a clean checkout, runs the sign-off command in full and then the
project's own checks (insertion and skew, core-clock phases, scan shift simulation, four-state reset check). `make
handoff` writes the hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, constraints) into `build/handoff`, and
checks each Liberty view against the layout's own timing; the six views of run 014 passed.
