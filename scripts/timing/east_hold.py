#!/usr/bin/env python3
# ==============================================================================
# east_hold.py
# Hold slack at each east output, from sign-off timing
# ==============================================================================
"""Print the hold slack of every vid_* output in the cellular and general
modes at the fast corner, as the sign-off command timed them. The script
fails when a mode's timing table is missing or unreadable, or when a port
lacks its hold figure."""

import argparse
import glob
import os
import sys

EAST_PORTS = (["vid_valid"] + [f"vid_data[{bit}]" for bit in range(16)]
              + [f"vid_rate[{bit}]" for bit in range(8)] + [f"vid_user[{bit}]" for bit in range(2)])
MODES = ("cellular", "general")


def hold_slacks(table):
    slacks = {}
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "output hold"]:
                continue
            if len(fields) < 6:
                raise ValueError(f"{table}:{number}: unparsed slack row")
            port = fields[5]
            slack = float(fields[4])
            slacks[port] = min(slack, slacks.get(port, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--corner", default="fast_*")
    arguments = parser.parse_args()

    figures = {}
    failures = []
    for mode in MODES:
        tables = glob.glob(os.path.join(arguments.signoff, "timing", mode, arguments.corner, "sta.tsv"))
        if len(tables) != 1:
            failures.append(f"{mode}: {len(tables)} timing tables for corner {arguments.corner}")
            continue
        try:
            figures[mode] = hold_slacks(tables[0])
        except (OSError, ValueError) as error:
            failures.append(f"{mode}: {error}")
            continue
        missing = [port for port in EAST_PORTS if port not in figures[mode]]
        if missing:
            failures.append(f"{mode}: no hold figure for {', '.join(missing[:4])}")

    print(f"{'Port':<14} {'cellular (ns)':>14} {'general (ns)':>14}")
    for port in EAST_PORTS:
        row = [figures.get(mode, {}).get(port) for mode in MODES]
        print(f"{port:<14} " + " ".join(f"{value:14.3f}" if value is not None else f"{'-':>14}" for value in row))
    for mode in figures:
        east = [(port, figures[mode][port]) for port in EAST_PORTS if port in figures[mode]]
        if not east:
            continue
        worst = min(east, key=lambda item: item[1])
        print(f"EAST_HOLD {mode} worst {worst[1]:.3f} ns at {worst[0]}")
    for failure in failures:
        print(f"FAIL east_hold: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
