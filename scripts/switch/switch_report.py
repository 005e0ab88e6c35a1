#!/usr/bin/env python3
# ============================================================================
# switch_report.py
# Clock-switch test results document from bench logs
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

sys.dont_write_bytecode = True

SWITCHES = 20
CYCLE_LIMIT = 50000
PULSE_LIMIT_NS = 4.0
POINTS = 1024
STARTS = ("seed1", "seed2", "seed3", "ones")
NETLISTS = (("synth", "synthesized"), ("final", "final"))
CORNERS = ("slow", "typ", "fast")
SOURCES = ("clk_a", "clk_b")
PLACES = ("sinks", "clk_fwd")

SWITCH_LINE = re.compile(
    r"SWITCH (?P<number>\d+) from=(?P<source>clk_[ab]) to=(?P<target>clk_[ab]) sweep=(?P<sweep>\d+)"
    r" cycles=(?P<cycles>\d+) high_ns=(?P<high>\d+\.\d+) low_ns=(?P<low>\d+\.\d+)"
    r" compare=(?P<compare>pass|fail) switch_ie=(?P<ie>[01]) switch_done=(?P<done>pass|fail)$")
TOTAL_LINE = re.compile(
    r"SWITCH total switches=(?P<switches>\d+) cycles=(?P<cycles>\d+)"
    r" high_ns=(?P<high>\d+\.\d+) low_ns=(?P<low>\d+\.\d+)$")
FIGURE_LINE = re.compile(r"FIGURE core_pulse_min_ns (?P<value>\d+\.\d+)$")
CLOSING_LINE = re.compile(r"\s*\d+\.\d+ ns  sweep (?P<sweep>\d+): points 0 to %d compared, (?P<wrong>\d+) wrong$"
                          % (POINTS - 1))

PHASE_LINE = re.compile(
    r"PHASE (?P<corner>slow|typ|fast) +(?P<source>clk_[ab]) +(?P<place>sinks|clk_fwd) +shortest"
    r" (?P<phase>high|low) phase (?P<width>\d+\.\d+) ns at (?P<pin>\S+) \((?P<side>max|min) arrivals\)$")
VERDICT_LINE = re.compile(
    r"(?P<verdict>PASS|FAIL) phase_(?P<corner>slow|typ|fast)_(?P<source>clk_[ab])_(?P<place>sinks|clk_fwd):"
    r" (?P<width>\d+\.\d+) ns, limit (?P<limit>\d+\.\d+) ns$")
NO_ARRIVAL_LINE = re.compile(r"FAIL phase (?P<corner>slow|typ|fast) (?P<source>clk_[ab]) (?P<place>sinks|clk_fwd):"
                             r" no arrival$")
SESSION_LINE = re.compile(r"FAIL pulse_(?P<corner>slow|typ|fast): the session for the \w+ corner stopped$")
PULSE_END_LINE = re.compile(r"PULSE CHECK (?P<verdict>PASSED|FAILED)$")
TOOL_BANNER = ("OpenROAD ", "Features included", "This program is licensed", "Components of this program",
               "[INFO ")


class ReportError(Exception):
    pass


# ============================================================================
# Bench logs
# ============================================================================

def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError("missing log %s" % path)
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def parse_bench(path):
    switches = {}
    total = None
    figure = None
    closing = None
    verdict = None

    for number, line in enumerate(read_lines(path), 1):
        where = "%s:%d" % (path, number)
        if line.startswith("SWITCH"):
            match = SWITCH_LINE.match(line)
            if match:
                entry = match.groupdict()
                index = int(entry["number"])
                if index in switches:
                    raise ReportError("%s: switch %d printed twice" % (where, index))
                if total is not None:
                    raise ReportError("%s: switch %d after the summary line" % (where, index))
                switches[index] = {
                    "source": entry["source"],
                    "target": entry["target"],
                    "sweep": int(entry["sweep"]),
                    "cycles": int(entry["cycles"]),
                    "high": float(entry["high"]),
                    "low": float(entry["low"]),
                    "compare": entry["compare"],
                    "ie": int(entry["ie"]),
                    "done": entry["done"],
                }
                continue
            match = TOTAL_LINE.match(line)
            if match and total is None:
                total = {
                    "switches": int(match.group("switches")),
                    "cycles": int(match.group("cycles")),
                    "high": float(match.group("high")),
                    "low": float(match.group("low")),
                }
                continue
            raise ReportError("%s: unparsed line: %s" % (where, line))
        if line.startswith("FIGURE core_pulse_min_ns"):
            match = FIGURE_LINE.match(line)
            if not match:
                raise ReportError("%s: unparsed line: %s" % (where, line))
            figure = float(match.group("value"))
            continue
        if line.startswith("BENCH "):
            if line not in ("BENCH PASS", "BENCH FAIL"):
                raise ReportError("%s: unparsed line: %s" % (where, line))
            verdict = line.split()[1]
            continue
        match = CLOSING_LINE.match(line)
        if match and total is not None:
            closing = {"sweep": int(match.group("sweep")), "wrong": int(match.group("wrong"))}

    # Completeness
    if verdict is None:
        raise ReportError("%s: no BENCH PASS or BENCH FAIL line" % path)
    missing = [str(index) for index in range(1, SWITCHES + 1) if index not in switches]
    if missing or len(switches) != SWITCHES:
        message = "%s: %d switches, expected %d" % (path, len(switches), SWITCHES)
        if missing:
            message += "; no SWITCH line for switch %s" % ", ".join(missing)
        raise ReportError(message)
    if total is None:
        raise ReportError("%s: no SWITCH total line" % path)
    if total["switches"] != SWITCHES:
        raise ReportError("%s: the summary gives %d switches, expected %d" % (path, total["switches"], SWITCHES))
    if figure is None:
        raise ReportError("%s: no FIGURE core_pulse_min_ns line" % path)
    if closing is None:
        raise ReportError("%s: no compare of all %d trace points after the summary" % (path, POINTS))
    return {"path": path, "switches": switches, "total": total, "figure": figure, "closing": closing,
            "verdict": verdict}


def bench_failures(name, run):
    problems = []
    if run["verdict"] != "PASS":
        problems.append("%s: BENCH %s" % (name, run["verdict"]))
    for index, switch in sorted(run["switches"].items()):
        if switch["compare"] != "pass":
            problems.append("%s: switch %d, trace compare of sweep %d failed" % (name, index, switch["sweep"]))
        if switch["done"] != "pass":
            problems.append("%s: switch %d, SWITCH_DONE or irq check failed" % (name, index))
    if run["closing"]["wrong"]:
        problems.append("%s: %d wrong points in the closing compare" % (name, run["closing"]["wrong"]))
    if run["total"]["cycles"] >= CYCLE_LIMIT:
        problems.append("%s: %d core cycles, limit %d" % (name, run["total"]["cycles"], CYCLE_LIMIT))
    if min(run["total"]["high"], run["total"]["low"]) < PULSE_LIMIT_NS:
        problems.append("%s: clk_fwd phase under %.1f ns" % (name, PULSE_LIMIT_NS))
    return problems


def check_sequence(reference, name, run):
    """Every run must make the same switches before the same sweeps."""
    for index, switch in run["switches"].items():
        expected = reference["switches"][index]
        for key in ("source", "target", "sweep", "ie"):
            if switch[key] != expected[key]:
                raise ReportError("%s: switch %d has %s=%s, the RTL run %s" % (name, index, key, switch[key],
                                                                               expected[key]))


# ============================================================================
# Static-timing phase log
# ============================================================================

def parse_pulse(path):
    phases = {}
    verdicts = {}
    failures = []
    verdict = None

    for number, line in enumerate(read_lines(path), 1):
        where = "%s:%d" % (path, number)
        if not line.strip() or line.startswith(TOOL_BANNER):
            continue
        match = PHASE_LINE.match(line)
        if match:
            key = (match.group("corner"), match.group("source"), match.group("place"))
            if key in phases:
                raise ReportError("%s: phase %s %s %s given twice" % ((where,) + key))
            phases[key] = {
                "phase": match.group("phase"),
                "width": float(match.group("width")),
                "pin": match.group("pin"),
                "side": match.group("side"),
            }
            continue
        match = VERDICT_LINE.match(line)
        if match:
            key = (match.group("corner"), match.group("source"), match.group("place"))
            verdicts[key] = (match.group("verdict"), float(match.group("limit")))
            continue
        if NO_ARRIVAL_LINE.match(line) or SESSION_LINE.match(line):
            failures.append(line)
            continue
        match = PULSE_END_LINE.match(line)
        if match:
            verdict = match.group("verdict")
            continue
        raise ReportError("%s: unparsed line: %s" % (where, line))

    if verdict is None:
        raise ReportError("%s: no PULSE CHECK line" % path)
    for corner in CORNERS:
        for source in SOURCES:
            for place in PLACES:
                key = (corner, source, place)
                if key not in phases:
                    raise ReportError("%s: no PHASE line for %s %s %s" % ((path,) + key))
                if key not in verdicts:
                    raise ReportError("%s: no verdict line for %s %s %s" % ((path,) + key))
                phases[key]["verdict"], phases[key]["limit"] = verdicts[key]
    return {"path": path, "phases": phases, "failures": failures, "verdict": verdict}


# ============================================================================
# Document
# ============================================================================

def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines = [rule, line(cells[0]), rule]
    lines += [line(row) for row in cells[1:]]
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=118, break_long_words=False, break_on_hyphens=False) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def phase(value):
    return "%.3f" % value


def worst(runs, index):
    """Most cycles, shortest phases and any failed compare over the starts."""
    entries = [run["switches"][index] for run in runs]
    return {
        "cycles": max(entry["cycles"] for entry in entries),
        "high": min(entry["high"] for entry in entries),
        "low": min(entry["low"] for entry in entries),
        "compare": "pass" if all(entry["compare"] == "pass" for entry in entries) else "fail",
        "done": "pass" if all(entry["done"] == "pass" for entry in entries) else "fail",
    }


def render(label, rtl, gates, pulse, sources):
    title = "Mannar-DIF clock-switch test, run %s" % label
    out = [
        ".. " + "=" * 76,
        ".. switch_test.rst",
        ".. Clock-switch test results, generated for run %s" % label,
        ".. " + "=" * 76,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    out += paragraph("This document is generated by ``scripts/switch/switch_report.py`` from the bench output of "
                     "run %s, read from %s, and must not be edited by hand." % (label, sources))

    # Test
    out += heading("1. Test", "=")
    out += paragraph(
        "The run ``test=switch`` writes ``CLK_SEL`` twenty times, each time between two short sweeps, so that the "
        "core clock alternates between ``clk_a`` and ``clk_b`` and every switch is followed by a sweep on the new "
        "source. The video beats, result registers and trace points of every sweep are compared with the reference "
        "model, and every phase of ``clk_fwd`` is measured. After the last sweep its trace is also compared over "
        "all {:,} points, outside the cycle count. Every second switch sets ``SWITCH_IE``, and after every switch "
        "``SWITCH_DONE`` and ``irq`` are checked and the bit is cleared by a write of one.".format(POINTS))
    out += paragraph("The per-switch figures are defined in this table.")
    out += table(["Figure", "Definition"], [
        ["Cycles", "core cycles from the ``CLK_SEL`` write until ``CLK_STATUS`` shows the new source running"],
        ["High, low (ns)", "shortest phase at ``clk_fwd`` from the write to the end of the next sweep's checks"],
        ["Compare", "next sweep's trace, from point 0 to two past its last changed point, against the model"],
        ["``SWITCH_IE``", "interrupt enable written with the switch"],
        ["``SWITCH_DONE``", "set after the switch settled and not before, ``irq`` as ``SWITCH_IE`` asks, cleared by "
                            "a write of one"],
        ["Total cycles", "core cycles from the end of the case setup to the end of the last sweep's checks"],
    ])
    out.append("")
    out += paragraph("The specification (section 13) limits the test to {:,} core cycles and every phase of "
                     "``clk_fwd`` to at least {:.1f} ns.".format(CYCLE_LIMIT, PULSE_LIMIT_NS))

    # RTL
    out += heading("2. RTL simulation", "=")
    out += paragraph("The RTL run gave these figures for each switch.")
    rows = []
    for index, switch in sorted(rtl["switches"].items()):
        rows.append([index, "``%s``" % switch["source"], "``%s``" % switch["target"], switch["sweep"],
                     switch["cycles"], phase(switch["high"]), phase(switch["low"]), switch["compare"], switch["ie"],
                     switch["done"]])
    out += table(["Switch", "From", "To", "Sweep", "Cycles", "High (ns)", "Low (ns)", "Compare", "SWITCH_IE",
                  "SWITCH_DONE"], rows)
    out.append("")

    # Gates
    out += heading("3. Gate simulation", "=")
    out += paragraph(
        "The same run is simulated on the synthesized and the final netlist from the starts ``seed1``, ``seed2``, "
        "``seed3`` and ``ones``. The cells have no delay, so the phases at ``clk_fwd`` are those of the sources, "
        "and the distortion of the clock path is covered by static timing (section 5).")
    out += paragraph("Each start gave these totals.")
    rows = []
    for key, name in NETLISTS:
        for start in STARTS:
            run = gates[key][start]
            rows.append([name, "``%s``" % start, run["total"]["switches"], run["total"]["cycles"],
                         phase(run["total"]["high"]), phase(run["total"]["low"]),
                         run["closing"]["wrong"], run["verdict"].lower()])
    out += table(["Netlist", "Start", "Switches", "Cycles", "High (ns)", "Low (ns)", "Wrong points", "Bench"],
                 rows)
    out.append("")
    out += paragraph(
        "Every start made the switches of section 2 before the same sweeps. The next table gives the worst of "
        "the four starts for each switch, that is the most cycles and the shortest phases, and a compare and "
        "``SWITCH_DONE`` result that pass only when they passed from every start.")
    rows = []
    for index in range(1, SWITCHES + 1):
        row = [index]
        for key, _ in NETLISTS:
            entry = worst([gates[key][start] for start in STARTS], index)
            row += [entry["cycles"], phase(entry["high"]), phase(entry["low"]), entry["compare"], entry["done"]]
        rows.append(row)
    out += table(["Switch", "Synth cycles", "Synth high", "Synth low", "Synth compare", "Synth done",
                  "Final cycles", "Final high", "Final low", "Final compare", "Final done"], rows)
    out.append("")

    # Totals
    out += heading("4. Totals", "=")
    out += paragraph("The whole test gave these totals, with the gate figures as the worst of the four starts.")
    rows = [["RTL", rtl["total"]["switches"], rtl["total"]["cycles"], phase(rtl["total"]["high"]),
             phase(rtl["total"]["low"]), phase(rtl["figure"]), rtl["closing"]["wrong"], rtl["verdict"].lower()]]
    for key, name in NETLISTS:
        runs = [gates[key][start] for start in STARTS]
        rows.append([name, min(run["total"]["switches"] for run in runs),
                     max(run["total"]["cycles"] for run in runs),
                     phase(min(run["total"]["high"] for run in runs)),
                     phase(min(run["total"]["low"] for run in runs)),
                     phase(min(run["figure"] for run in runs)),
                     max(run["closing"]["wrong"] for run in runs),
                     "pass" if all(run["verdict"] == "PASS" for run in runs) else "fail"])
    out += table(["Simulation", "Switches", "Cycles", "High (ns)", "Low (ns)", "core_pulse_min_ns",
                  "Wrong points", "Bench"], rows)
    out.append("")
    out += paragraph("Wrong points counts the closing compare of all {:,} trace points of sweep {}."
                     .format(POINTS, rtl["closing"]["sweep"]))

    # Static timing
    out += heading("5. Static-timing phases", "=")
    out += paragraph(
        "The phase script of the clock tree computes the shortest high or low phase of ``clk_core`` at its sinks "
        "and at ``clk_fwd`` for each source and corner, from late and early arrivals. Its log ``%s`` gave these "
        "figures." % pulse["path"])
    rows = []
    for corner in CORNERS:
        for source in SOURCES:
            for place in PLACES:
                entry = pulse["phases"][(corner, source, place)]
                rows.append([corner, "``%s``" % source, place if place == "sinks" else "``clk_fwd``",
                             entry["phase"], phase(entry["width"]), entry["side"], phase(entry["limit"]),
                             entry["verdict"].lower(), "``%s``" % entry["pin"]])
    out += table(["Corner", "Source", "Place", "Phase", "Width (ns)", "Arrivals", "Limit (ns)", "Verdict",
                  "Shortest at"], rows)
    out.append("")
    out += paragraph("The phase script ended with PULSE CHECK %s." % pulse["verdict"])
    for line in pulse["failures"]:
        out += paragraph("The phase script also reported ``%s``." % line)
    return "\n".join(out).rstrip() + "\n"


def validate(text, path):
    try:
        from docutils.core import publish_doctree
        from docutils.utils import SystemMessage
    except ImportError:
        print("switch_report: docutils is not installed, so %s was not validated" % path)
        return
    try:
        publish_doctree(text, source_path=path,
                        settings_overrides={"halt_level": 2, "report_level": 5, "warning_stream": False})
    except SystemMessage as error:
        raise ReportError("%s does not validate: %s" % (path, error))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the clock-switch test results document.")
    parser.add_argument("--run", required=True, help="run label, as in the document's title")
    parser.add_argument("--signoff", default="build/signoff/mannar_dif", help="sign-off output folder")
    parser.add_argument("--bench", help="sign-off folder of the bench check (default: --signoff)")
    parser.add_argument("--gatesim", help="sign-off folder of the gatesim check (default: --signoff)")
    parser.add_argument("--pulse", required=True, help="log of scripts/clock/pulse.tcl")
    parser.add_argument("--out", default="doc/switch_test.rst", help="document to write")
    arguments = parser.parse_args()

    bench_folder = arguments.bench or arguments.signoff
    gatesim_folder = arguments.gatesim or arguments.signoff

    try:
        rtl = parse_bench(os.path.join(bench_folder, "bench", "run.test=switch.log"))
        gates = {}
        for key, _ in NETLISTS:
            folder = os.path.join(gatesim_folder, "gatesim", key)
            found = sorted(name for name in os.listdir(folder) if name.startswith("run.test=switch.")
                           and name.endswith(".log")) if os.path.isdir(folder) else []
            expected = ["run.test=switch.%s.log" % start for start in STARTS]
            extra = sorted(set(found) - set(expected))
            if extra:
                raise ReportError("%s: unexpected logs %s" % (folder, ", ".join(extra)))
            gates[key] = {}
            for start in STARTS:
                run = parse_bench(os.path.join(folder, "run.test=switch.%s.log" % start))
                check_sequence(rtl, run["path"], run)
                gates[key][start] = run
        pulse = parse_pulse(arguments.pulse)

        if bench_folder == gatesim_folder:
            sources = "``%s``" % bench_folder
        else:
            sources = "``%s`` (bench) and ``%s`` (gate simulation)" % (bench_folder, gatesim_folder)
        text = render(arguments.run, rtl, gates, pulse, sources)
        validate(text, arguments.out)
    except (ReportError, OSError) as error:
        print("FAIL switch_report: %s" % error, file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("switch_report: wrote %s for run %s" % (arguments.out, arguments.run))

    # Failed results are written down, and then fail the target
    problems = bench_failures("RTL", rtl)
    for key, name in NETLISTS:
        for start in STARTS:
            problems += bench_failures("%s %s" % (name, start), gates[key][start])
    if pulse["verdict"] != "PASSED":
        problems.append("phase script: PULSE CHECK %s" % pulse["verdict"])
    for problem in problems:
        print("FAIL switch_report: %s" % problem, file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
