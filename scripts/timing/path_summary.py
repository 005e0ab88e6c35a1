#!/usr/bin/env python3
# ==============================================================================
# path_summary.py
# Short summary of the worst paths of a timing report
# ==============================================================================
"""Summarizes the paths of OpenSTA full-path reports (report_checks format).

Usage: path_summary.py REPORT [REPORT ...] [--paths N] [--stages N]

Each path gives its slack, group, start and end, the clock arrival at the
launching and capturing pins, and its largest data stages. Fails on a report
without paths or on a path whose slack line is missing.
"""

import argparse
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def parse(path):
    with open(path) as handle:
        text = handle.read()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        sys.exit(f"path_summary: no path in {path}")
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[1]
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint: "))
        group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), "")
        slack = next((SLACK.match(line) for line in lines if SLACK.match(line)), None)
        if slack is None:
            sys.exit(f"path_summary: no slack line for {start} -> {end} in {path}")

        # Launch half: up to 'data arrival time'; the launching pin is the
        # first stage on the start instance.
        arrival_index = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        stages = []
        launch = None
        previous = None
        for line in lines[:arrival_index]:
            match = STAGE.match(line)
            if not match:
                continue
            delay, time, pin = float(match.group(2)), float(match.group(3)), match.group(5)
            if launch is None and (pin == start or pin.startswith(start + "/")):
                launch = time
            elif launch is not None:
                stages.append((delay, pin, match.group(6)))
            previous = time
        capture = None
        for line in lines[arrival_index:]:
            match = STAGE.match(line)
            if match:
                capture = float(match.group(3))
        found_start = launch is not None
        if launch is None:
            launch = 0.0
        paths.append({
            "slack": float(slack.group(1)), "group": group, "start": start, "end": end,
            "launch": launch, "capture": capture, "arrival": previous, "stages": stages, "found_start": found_start,
        })
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--stages", type=int, default=3)
    parser.add_argument("--group", default=None, help="only paths of this group")
    args = parser.parse_args()

    for report in args.reports:
        paths = sorted(parse(report), key=lambda path: path["slack"])
        if args.group:
            paths = [path for path in paths if path["group"] == args.group]
        print(f"== {report}")
        for path in paths[:args.paths]:
            capture = "-" if path["capture"] is None else f"{path['capture']:.3f}"
            print(f"{path['slack']:+.3f} ns  {path['group']}  {path['start']} -> {path['end']}")
            where = "arrival at the port" if "/" not in path["start"] else "clock at launch"
            print(f"    {where} {path['launch']:.3f} ns, clock at capture pin {capture} ns, "
                  f"data arrival {path['arrival']:.3f} ns")
            largest = sorted(path["stages"], reverse=True)[:args.stages]
            if path["found_start"]:
                print("    largest stages: " + ", ".join(f"{pin} ({cell}) {delay:.3f}" for delay, pin, cell in largest))
            else:
                print("    largest stages: not listed, the report omits the start's own line (input delay against a reference pin)")


if __name__ == "__main__":
    main()
