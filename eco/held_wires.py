#!/usr/bin/env python3
# ==============================================================================
# held_wires.py
# Held nets' wiring compared with the ECO's start
# ==============================================================================

import argparse
import sys

from def_nets import DefError, read_lines, read_names, statements


def compare(start_path, eco_path, nets_path):
    """(held nets, rerouted nets, differences) of two DEFs and the rerouted list."""
    start, eco = read_lines(start_path), read_lines(eco_path)
    rerouted = set(read_names(nets_path))
    held, differences, changed = 0, [], 0
    for name in ("SPECIALNETS", "NETS"):
        was, now = statements(start, name, start_path), statements(eco, name, eco_path)
        for net in sorted(was.keys() | now.keys()):
            if net in rerouted:
                changed += was.get(net) != now.get(net)
            elif net not in now:
                differences.append(f"{net} is gone")
            elif net not in was:
                differences.append(f"{net} is new but not among the rerouted nets")
            elif was[net] != now[net]:
                line = next(index for index, (a, b) in enumerate(zip(was[net] + [""], now[net] + [""])) if a != b)
                differences.append(f"{net} differs from line {line + 1} of its statement")
            else:
                held += 1
    return held, changed, differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the ECO's start")
    parser.add_argument("--eco", required=True, help="DEF that the ECO stage wrote")
    parser.add_argument("--nets", required=True, help="rerouted nets, one a line")
    args = parser.parse_args()
    try:
        held, changed, differences = compare(args.start, args.eco, args.nets)
    except DefError as error:
        print(f"FAIL held_wires: {error}")
        return 1
    if differences:
        print(f"FAIL held_wires: {len(differences)} of the held nets differ from the start: "
              + "; ".join(differences[:10]))
        return 1
    print(f"PASS held_wires: {held} nets identical to the start, {changed} rerouted nets changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
