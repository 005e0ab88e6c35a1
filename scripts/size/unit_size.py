#!/usr/bin/env python3
# ==============================================================================
# unit_size.py
# Logic cells, flops and area of each unit
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

TOP = "mannar_dif"

# Row label, module and instance path below the top
UNITS = [
    ("clock_switch",        "clock_switch",     "u_clock_switch"),
    ("axil_slave",          "axil_slave",       "u_axil"),
    ("host_bridge",         "host_bridge",      "u_bridge"),
    ("core_regs",           "core_regs",        "u_regs"),
    ("sweep_sequencer",     "sweep_sequencer",  "u_sequencer"),
    ("input_stage",         "input_stage",      "u_input"),
    ("rbw_fir",             "rbw_fir",          "u_fir"),
    ("mac_lane, lane 0",    "mac_lane",         "u_fir.g_lane[0].u_lane"),
    ("mac_lane, lane 1",    "mac_lane",         "u_fir.g_lane[1].u_lane"),
    ("mag_squared",         "mag_squared",      "u_mag"),
    ("log_convert, 48-bit", "log_convert",      "u_log_video"),
    ("video_filter",        "video_filter",     "u_video"),
    ("settling_monitor",    "settling_monitor", "u_settle"),
    ("trace_detect",        "trace_detect",     "u_detect"),
    ("log_convert, 64-bit", "log_convert",      "u_detect.u_log"),
    ("trace_store",         "trace_store",      "u_trace"),
    ("channel_power",       "channel_power",    "u_cpower"),
    ("output_stage",        "output_stage",     "u_output"),
    ("glue",                TOP,                None),
]

# Counted as the sign-off counts logic_cells and registers
BUFFER = re.compile(r"sg13g2_(buf|dlygate|tiehi|tielo)")
FLOP = re.compile(r"sg13g2_s?df")


def fail(message):
    print(f"FAIL unit_size: {message}")
    sys.exit(1)


def environment_path(name, *parts):
    if not os.environ.get(name):
        fail(f"{name} is not set")
    return os.path.join(os.environ[name], *parts)


def cell_areas(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    areas = dict(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)", text, re.M))
    if not areas:
        fail(f"no cell area in {path}")
    return {name: float(area) for name, area in areas.items()}


def macro_size(path):
    try:
        with open(path) as handle:
            match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", handle.read(), re.M)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not match:
        fail(f"no SIZE line in {path}")
    return float(match.group(1)), float(match.group(2))


def synthesize(design, build):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "unit_size.tcl")
    stat = os.path.join(build, "unit_stat.json")
    log = os.path.join(build, "unit_size.log")
    environment = dict(os.environ,
                       SIZE_FILES=" ".join(design["files"]),
                       SIZE_UNITS=" ".join(sorted({module for _, module, path in UNITS if path})),
                       SIZE_MACROS=" ".join(design["macros"]),
                       SIZE_STAT=stat,
                       SIZE_DIR=build)
    if os.path.exists(stat):
        os.remove(stat)
    try:
        result = subprocess.run(["yosys", "-m", "slang", "-q", "-l", log, "-c", script],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"yosys did not finish: {error}")
    if result.returncode != 0 or not os.path.exists(stat):
        print("\n".join(result.stdout.splitlines()[-20:]))
        fail(f"yosys stopped with status {result.returncode}, see {log}")
    return stat


def main():
    parser = argparse.ArgumentParser(description="Logic cells, flops and area of each unit")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--reference", required=True, help="sign-off report.json of the flat run")
    parser.add_argument("--build", required=True)
    parser.add_argument("--stat", help="stat JSON of an earlier run, instead of a synthesis")
    # ABC maps each unit as a network of its own and leaves about 6% more logic
    # cells than it does on the flat design, so the sum is held to 8%.
    parser.add_argument("--tolerance", type=float, default=8.0, help="percent, sum against flat")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    os.makedirs(args.build, exist_ok=True)

    # --------------------------------------------------------------------------
    # Synthesis and statistics
    # --------------------------------------------------------------------------
    stat = args.stat or synthesize(design, args.build)
    try:
        with open(stat) as handle:
            modules = {name.lstrip("\\"): body for name, body in json.load(handle)["modules"].items()}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the statistics {stat}: {error}")

    areas = cell_areas(environment_path("FLOW_HOME", "platforms", "ihp-sg13g2", "lib",
                                        "sg13g2_stdcell_slow_1p08V_125C.lib"))
    macros = design["macros"]

    # --------------------------------------------------------------------------
    # Units
    # --------------------------------------------------------------------------
    rows = []
    placed = {macro: [] for macro in macros}
    unused = set(modules)

    for label, module, path in UNITS:
        name = f"{module}${TOP}.{path}" if path else module
        if name not in modules:
            fail(f"unit {label}: no module {name} in the synthesis")
        unused.discard(name)

        logic = flops = 0
        area = 0.0
        cells = modules[name].get("num_cells_by_type")
        if not isinstance(cells, dict):
            fail(f"unit {label}: no cell counts")
        for kind, count in cells.items():
            kind = kind.lstrip("\\")
            if not isinstance(count, int) or isinstance(count, bool) or count < 0:
                fail(f"unit {label}: count {count!r} of {kind} is not a number of cells")
            if kind in macros:
                placed[kind] += [label] * count
            elif kind in modules:
                continue
            elif kind.startswith("sg13g2_"):
                if BUFFER.match(kind):
                    continue
                if kind not in areas:
                    fail(f"unit {label}: no area for {kind} in the Liberty file")
                logic += count
                area += count * areas[kind]
                if FLOP.match(kind):
                    flops += count
            else:
                fail(f"unit {label}: unmapped cell type {kind}")
        rows.append((label, path or "(top)", logic, flops, area))

    if unused:
        fail(f"modules in no row: {' '.join(sorted(unused))}")

    # --------------------------------------------------------------------------
    # SRAMs
    # --------------------------------------------------------------------------
    lef_dir = environment_path("PDK_ROOT", "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    srams = []
    for macro in macros:
        if not placed[macro]:
            fail(f"macro {macro} has no instance")
        width, height = macro_size(os.path.join(lef_dir, f"{macro}.lef"))
        units = ", ".join(sorted(set(placed[macro])))
        srams.append((macro, units, len(placed[macro]), width, height, width * height))

    # --------------------------------------------------------------------------
    # Flat synthesis of the sign-off
    # --------------------------------------------------------------------------
    try:
        with open(args.reference) as handle:
            figures = json.load(handle)["figures"]
        flat_logic = int(figures["logic_cells"])
        flat_flops = int(figures["registers"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no flat logic_cells and registers in {args.reference}: {error}")

    total_logic = sum(row[2] for row in rows)
    total_flops = sum(row[3] for row in rows)
    total_area = sum(row[4] for row in rows)
    sram_area = sum(sram[2] * sram[5] for sram in srams)
    logic_gap = 100.0 * (total_logic - flat_logic) / flat_logic
    flops_gap = 100.0 * (total_flops - flat_flops) / flat_flops

    # --------------------------------------------------------------------------
    # Table
    # --------------------------------------------------------------------------
    lines = [
        "# unit_size.txt",
        "# Generated by scripts/size/unit_size.py (synthesis scripts/size/unit_size.tcl).",
        "# Each unit is synthesized as its own module from the frozen RTL. Logic cells",
        "# leave out buffers, delay cells and ties, as the sign-off's logic_cells does.",
        "",
        f"{'Unit':<22}{'Instance':<26}{'Logic cells':>12}{'Flops':>8}{'Area (um2)':>13}",
    ]
    for label, instance, logic, flops, area in rows:
        lines.append(f"{label:<22}{instance:<26}{logic:>12,}{flops:>8,}{area:>13,.0f}")
    lines += [
        f"{'Sum of units':<48}{total_logic:>12,}{total_flops:>8,}{total_area:>13,.0f}",
        f"{'Flat synthesis (sign-off)':<48}{flat_logic:>12,}{flat_flops:>8,}",
        f"{'Difference':<48}{logic_gap:>+11.1f}%{flops_gap:>+7.1f}%",
        "",
        f"{'SRAM macro':<34}{'Unit':<16}{'Count':>6}{'Size (um)':>20}{'Area (um2)':>13}",
    ]
    for macro, units, count, width, height, area in srams:
        size = f"{width:.2f} x {height:.2f}"
        lines.append(f"{macro:<34}{units:<16}{count:>6}{size:>20}{count * area:>13,.0f}")
    lines += [
        f"{'SRAMs':<50}{sum(sram[2] for sram in srams):>6}{'':>20}{sram_area:>13,.0f}",
        "",
        f"{'Cells and SRAMs':<76}{total_area + sram_area:>13,.0f}",
    ]

    table = os.path.join(args.build, "unit_size.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if abs(logic_gap) > args.tolerance or abs(flops_gap) > args.tolerance:
        fail(f"sum of units {logic_gap:+.1f}% logic cells, {flops_gap:+.1f}% flops against the flat "
             f"synthesis, more than {args.tolerance}%")
    print(f"PASS unit_size: {table}")


if __name__ == "__main__":
    main()
