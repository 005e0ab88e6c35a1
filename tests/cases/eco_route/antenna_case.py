#!/usr/bin/env python3
# ==============================================================================
# antenna_case.py
# ECO build copy with a far spare load on a changed net
# ==============================================================================
#
# python3 tests/cases/eco_route/antenna_case.py --eco ECO_BUILD --out CASE \
#     --net s_axil_wvalid --load spare_g079_nand --pin A
#
# A net driven from a block pin has no diffusion inside the block, so a long
# Metal4 run to the far load breaks the antenna rule at Metal4 itself. The
# jumper repair would need TopMetal1 above it, which the ECO route leaves alone.

import argparse
import os
import re
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "eco"))

from def_nets import DefError, read_lines, read_names, section, statements  # noqa: E402

COPIED = ["0_spares.txt", "dont_touch.txt"]


def fail(message):
    print(f"FAIL antenna_case: {message}")
    sys.exit(1)


def split_statement(lines):
    """(net name, its pins as (instance, pin), properties after the pins) of a NETS statement."""
    text = " ".join(line.strip() for line in lines)
    match = re.match(r"^- (\S+)((?: \( \S+ \S+ \))*) (\+ USE \S+)(.*);$", text)
    if not match:
        raise DefError(f"unparsed net statement: {text[:100]}")
    pins = re.findall(r"\( (\S+) (\S+) \)", match[2])
    return match[1], pins, match[3]


def join_statement(name, pins, use):
    """An unrouted statement, as OpenROAD writes one."""
    return [f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + f" {use} ;"]


def place(lines, instance, pin, path):
    """(x, y) of a component, or of a block pin when the instance is PIN."""
    if instance == "PIN":
        first, last, _ = section(lines, "PINS", path)
        pattern = re.compile(rf"^    - {re.escape(pin)} \+ NET ")
        for number in range(first, last):
            if pattern.match(lines[number]):
                for line in lines[number:last]:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        return int(match[1]), int(match[2])
                    if line.endswith(";"):
                        break
        raise DefError(f"{path}: no placed pin {pin}")
    first, last, _ = section(lines, "COMPONENTS", path)
    pattern = re.compile(rf"^    - {re.escape(instance)} \S+ \+ \S+ \( (-?\d+) (-?\d+) \)")
    for number in range(first, last):
        match = pattern.match(lines[number])
        if match:
            return int(match[1]), int(match[2])
    raise DefError(f"{path}: no component {instance}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="ECO build folder after its netlist change")
    parser.add_argument("--out", required=True, help="case folder, written afresh")
    parser.add_argument("--net", required=True, help="net that takes the far load; it joins the changed nets")
    parser.add_argument("--load", required=True, help="free spare whose input the net takes")
    parser.add_argument("--pin", default="A")
    args = parser.parse_args()

    if os.path.realpath(args.eco) == os.path.realpath(args.out):
        fail("the case must not overwrite its source")
    try:
        patched_path = os.path.join(args.eco, "1_patched.def")
        lines = read_lines(patched_path)
        changed = read_names(os.path.join(args.eco, "changed_nets.txt"))
        used = [line.split()[0] for line in read_lines(os.path.join(args.eco, "used_spares.txt")) if line.strip()]
        nets = statements(lines, "NETS", patched_path)

        # Net and load
        if args.net not in nets:
            fail(f"{args.net} is not a net of {patched_path}")
        if not re.match(r"^spare_g\d+_", args.load) or args.load in used:
            fail(f"{args.load} is not a free spare")
        holders = [name for name, statement in nets.items()
                   if f"( {args.load} {args.pin} )" in " ".join(statement)]
        if len(holders) != 1:
            fail(f"{args.load} {args.pin} is on {len(holders)} nets")
        tie = holders[0]
        tie_name, tie_pins, tie_use = split_statement(nets[tie])
        if not any(re.match(r"^spare_g\d+_tie(lo|hi)\d+$", instance) for instance, _ in tie_pins):
            fail(f"{args.load} {args.pin} is on {tie}, which no spare tie cell drives")
        if tie in changed:
            fail(f"{tie} is already a changed net")

        # Pin moved; both nets are left unrouted, as the netlist change leaves
        # its changed nets
        net_name, net_pins, net_use = split_statement(nets[args.net])
        tie_pins.remove((args.load, args.pin))
        replaced = {
            args.net: join_statement(net_name, [(args.load, args.pin)] + net_pins, net_use),
            tie: join_statement(tie_name, tie_pins, tie_use),
        }

        drivers = [(instance, pin) for instance, pin in net_pins
                   if instance == "PIN" or pin in ("Y", "X", "Q", "Q_N")]
        if len(drivers) != 1:
            fail(f"{args.net} has {len(drivers)} drivers")
        load_x, load_y = place(lines, args.load, args.pin, patched_path)
        driver_x, driver_y = place(lines, *drivers[0], patched_path)
    except DefError as error:
        fail(str(error))

    # Case folder
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    first, last, _ = section(lines, "NETS", patched_path)
    out = lines[:first]
    for name, statement in nets.items():
        out += replaced.get(name, statement)
    out += lines[last:]
    with open(os.path.join(args.out, "1_patched.def"), "w") as handle:
        handle.write("\n".join(out))
    added = [tie] + ([] if args.net in changed else [args.net])
    with open(os.path.join(args.out, "changed_nets.txt"), "w") as handle:
        handle.write("\n".join(sorted(changed + added)) + "\n")
    with open(os.path.join(args.out, "used_spares.txt"), "w") as handle:
        handle.write("\n".join(line for line in read_lines(os.path.join(args.eco, "used_spares.txt")) if line.strip())
                     + f"\n{args.load} antenna_case\n")
    for name in COPIED:
        shutil.copy(os.path.join(args.eco, name), os.path.join(args.out, name))

    distance = (abs(load_x - driver_x) + abs(load_y - driver_y)) / 1000
    driver = " ".join(drivers[0])
    print(f"CASE {args.load} {args.pin} joins {args.net} off {tie}; {distance:.1f} um from its driver ({driver})")
    print(f"CASE changed nets: {len(changed) + len(added)} ({', '.join(added)} added), written to {args.out}")


if __name__ == "__main__":
    main()
