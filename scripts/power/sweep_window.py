#!/usr/bin/env python3
# ============================================================================
# sweep_window.py
# Sweep times of the workload run and the power window
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
TIMES = ["west_first_ns", "west_last_ns", "west_sweep_last_ns", "east_first_ns", "east_last_ns",
         "east_sweep_last_ns", "irq_rise_ns", "end_ns"]
COUNTS = ["west_beats", "east_beats"]

# Verilator as the sign-off builds the bench
VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                   "--cc", "--main", "--exe", "--x-initial", "unique", "--x-assign", "unique",
                   "--output-groups", "4", "--output-split-cfuncs", "1000"]
SRAM_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    return path


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def sources(design):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise Failure("PDK_ROOT is not set")
    sram_folder = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [need(os.path.join(HERE, "kit_cells.sv"))]
    for macro in design["macros"]:
        models.append(need(os.path.join(sram_folder, macro + ".v")))
    for port in sorted({macro.split("_")[2] for macro in design["macros"]}):
        models.append(need(os.path.join(sram_folder, SRAM_CORES[port])))

    rtl = [need(path) for path in design["files"]]
    bench = [need(path) for path in design["bench"]["files"]]
    folders = []
    for path in rtl + bench + design["inc"] + design["bench"]["inc"]:
        folder = path if os.path.isdir(path) else os.path.dirname(path)
        if folder and folder not in folders:
            folders.append(folder)
    return models, rtl, bench, folders


# GCC at -O1 took over 20 minutes on the testbench's initial processes, which
# Verilator writes as one 15 MB file of coroutines. A large file that holds
# nothing else is compiled as a slow class, without optimization, in the way
# the sign-off's bench build takes its long functions. The workload run still
# takes seconds.
INITIAL_FILE_BYTES = 4_000_000


def demote_initial(objects):
    classes = os.path.join(objects, "Vsweep_classes.mk")
    with open(need(classes)) as handle:
        text = handle.read()
    demoted = []
    for name in re.findall(r"^  (Vsweep___024root__\d+) \\$", text, re.MULTILINE):
        source = os.path.join(objects, name + ".cpp")
        if os.path.getsize(source) < INITIAL_FILE_BYTES:
            continue
        with open(source) as handle:
            defined = re.findall(r"^\S+ (\w+)\([^;{]*\) \{$", handle.read(), re.MULTILINE)
        if defined and all("___eval_initial" in function for function in defined):
            text = text.replace(f"  {name} \\\n", "", 1)
            demoted.append(name)
    if demoted:
        text += "\n" + "".join(f"VM_CLASSES_SLOW += {name}\n" for name in demoted)
        with open(classes, "w") as handle:
            handle.write(text)
    return demoted


def build(design, folder, threads):
    models, rtl, bench, folders = sources(design)
    wrapper = need(os.path.join(HERE, "sweep_watch.sv"))
    objects = os.path.join(folder, "obj")
    program = os.path.join(objects, "sweep")
    inputs = models + rtl + bench + [wrapper]
    if os.path.isfile(program) and all(os.path.getmtime(path) < os.path.getmtime(program) for path in inputs):
        return program

    if shutil.which("verilator") is None:
        raise Failure("verilator is not on PATH")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator"] + VERILATOR_FLAGS + ["--Mdir", objects, "--prefix", "Vsweep", "--top-module",
                                                 "sweep_watch", "-o", "sweep"]
    command += [f"-I{path}" for path in folders] + ["-I."] + models + rtl + bench + [wrapper]
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            raise Failure(f"verilator failed, see {log}")
        demote_initial(objects)
        compile_command = ["make", "-s", "-C", objects, "-f", "Vsweep.mk", f"-j{threads}", "OPT_FAST=-O1",
                           "OPT_GLOBAL=-O1", "OBJCACHE="]
        handle.write(" ".join(compile_command) + "\n")
        handle.flush()
        if subprocess.run(compile_command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            raise Failure(f"compilation failed, see {log}")
    return need(program)


# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------
def run(design, program, folder, workload, timeout):
    entries = [entry for entry in design["bench"]["plusargs"] if entry.lstrip("+").replace(" +", ",") == workload]
    if len(entries) != 1:
        raise Failure(f"no bench run named {workload} in the design file")
    period = design["clocks"][0]["period_ns"]
    command = [program, "+verilator+seed+1"] + entries[0].split() + [f"+period_ns={period}"]
    log = os.path.join(folder, "run.log")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the workload run took over {timeout} s")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise Failure(f"the workload run did not pass, see {log}")

    figures = {}
    for line in lines:
        match = re.fullmatch(r"SWEEP (\w+) (-?[0-9.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in TIMES + COUNTS if name not in figures]
    if missing:
        raise Failure(f"the run printed no {', '.join(missing)}, see {log}")
    for name in TIMES:
        if figures[name] < 0:
            raise Failure(f"{name} was never seen, see {log}")
    if figures["west_beats"] == 0 or figures["east_beats"] == 0:
        raise Failure("no beat at the west or east port")
    return figures


# ----------------------------------------------------------------------------
# Window against the sweep
# ----------------------------------------------------------------------------
def window(config):
    with open(need(config), "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        raise Failure(f"{config} sets no from_ns and to_ns in [power]")
    try:
        return float(power["from_ns"]), float(power["to_ns"])
    except (TypeError, ValueError):
        raise Failure(f"{config}: from_ns and to_ns must be times in ns")


def judge(figures, start, stop, margin, excess):
    low = figures["west_first_ns"] - margin
    high = figures["irq_rise_ns"] + margin
    faults = []
    if figures["irq_rise_ns"] <= figures["east_last_ns"]:
        faults.append("irq rose before the last east beat, so it does not mark the end of the sweep")
    if start > low:
        faults.append(f"from_ns {start:.0f} starts {start - low:.1f} ns after the first west beat less {margin:.0f} ns")
    if stop < high:
        faults.append(f"to_ns {stop:.0f} ends {high - stop:.1f} ns before the sweep's interrupt plus {margin:.0f} ns")
    if start < low - excess:
        faults.append(f"from_ns {start:.0f} starts {low - start:.1f} ns before the first west beat less {margin:.0f} ns, "
                      f"over {excess:.0f} ns")
    if stop > high + excess:
        faults.append(f"to_ns {stop:.0f} ends {stop - high:.1f} ns after the sweep's interrupt plus {margin:.0f} ns, "
                      f"over {excess:.0f} ns")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/power/window")
    parser.add_argument("--workload", default="test=workload")
    parser.add_argument("--config", help="configuration whose [power] window is judged")
    parser.add_argument("--margin", type=float, default=300.0)
    parser.add_argument("--excess", type=float, default=500.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    try:
        with open(need(arguments.design)) as handle:
            design = json.load(handle)
        os.makedirs(arguments.build, exist_ok=True)
        program = build(design, arguments.build, arguments.threads)
        figures = run(design, os.path.abspath(program), arguments.build, arguments.workload, arguments.timeout)
        limits = window(arguments.config) if arguments.config else None
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power window: could not run: {error}")
        return 1

    # Figures of the run
    period = design["clocks"][0]["period_ns"]
    span = figures["east_last_ns"] - figures["west_first_ns"]
    active = figures["irq_rise_ns"] - figures["west_first_ns"]
    print(f"sweep: {figures['west_beats']:.0f} west beats, {figures['east_beats']:.0f} east beats, "
          f"run {figures['end_ns']:.3f} ns")
    for name in TIMES:
        print(f"  {name:<20s} {figures[name]:12.3f}")
    print(f"  {'sweep_ns':<20s} {span:12.3f}  ({span / period:.0f} cycles of {period} ns)")
    print(f"  {'active_ns':<20s} {active:12.3f}  (first west beat to the interrupt)")
    print(f"  {'latency_ns':<20s} {figures['east_first_ns'] - figures['west_first_ns']:12.3f}")
    if limits is None:
        return 0

    start, stop = limits
    print(f"window of {arguments.config}: {start:.0f} to {stop:.0f} ns; margin {arguments.margin:.0f} ns, "
          f"excess at most {arguments.excess:.0f} ns")
    faults = judge(figures, start, stop, arguments.margin, arguments.excess)
    for fault in faults:
        print(f"FAIL power window: {fault}")
    if faults:
        return 1
    print(f"PASS power window: {start:.0f} to {stop:.0f} ns covers the sweep "
          f"{figures['west_first_ns']:.3f} to {figures['irq_rise_ns']:.3f} ns with {arguments.margin:.0f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
