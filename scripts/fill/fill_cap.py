#!/usr/bin/env python3
# ============================================================================
# fill_cap.py
# Net capacitance of two SPEF files compared
# ============================================================================
#
# python3 scripts/fill/fill_cap.py --before SPEF --after SPEF [--top N]

import argparse
import re
import sys

sys.dont_write_bytecode = True

UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def fail(message):
    print("FAIL fill-cap: " + message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Total capacitance of every net
# ----------------------------------------------------------------------------
def net_caps(path):
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    names = {}
    caps = {}
    scale = None
    in_map = False
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                if unit.upper() not in UNITS_FF:
                    fail("unknown capacitance unit in %s: %s" % (path, line.strip()))
                scale = float(value) * UNITS_FF[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    fail("unparsed line in %s: %s" % (path, line.strip()))
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if scale is None:
        fail("no *C_UNIT in %s" % path)
    if not caps:
        fail("no *D_NET in %s" % path)
    return {name: cap * scale for name, cap in caps.items()}


def main():
    parser = argparse.ArgumentParser(description="Compare the net capacitance of two SPEF files.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", type=int, default=10, help="nets listed by added capacitance")
    arguments = parser.parse_args()

    before = net_caps(arguments.before)
    after = net_caps(arguments.after)
    missing = sorted(set(before) ^ set(after))
    if missing:
        fail("%d nets are not in both files, first %s" % (len(missing), missing[0]))

    total_before = sum(before.values())
    total_after = sum(after.values())
    worst_before = max(before, key=before.get)
    worst_after = max(after, key=after.get)
    added = sorted(before, key=lambda name: after[name] - before[name], reverse=True)
    ratios = sorted((after[name] / before[name] for name in before if before[name] > 0), reverse=True)
    median = ratios[len(ratios) // 2]

    print("CAP nets %d" % len(before))
    print("CAP total      %12.1f fF before  %12.1f fF after  %+6.2f%%"
          % (total_before, total_after, 100.0 * (total_after / total_before - 1.0)))
    print("CAP worst net  %12.1f fF before  %12.1f fF after  (%s, %s)"
          % (before[worst_before], after[worst_after], worst_before, worst_after))
    print("CAP median net %+.2f%%, largest %+.1f%%" % (100.0 * (median - 1.0), 100.0 * (ratios[0] - 1.0)))
    for name in added[:arguments.top]:
        print("CAP added %8.2f fF  %8.2f -> %8.2f fF  %s" % (after[name] - before[name], before[name], after[name], name))


if __name__ == "__main__":
    main()
