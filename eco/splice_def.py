#!/usr/bin/env python3
# ==============================================================================
# splice_def.py
# Rerouted nets' wiring into the patched DEF
# ==============================================================================

import argparse
import sys

from def_nets import DefError, read_lines, read_names, section, statements


def splice(patched_path, routed_path, nets_path, out_path):
    patched, routed = read_lines(patched_path), read_lines(routed_path)
    names = read_names(nets_path)
    patched_nets = statements(patched, "NETS", patched_path)
    routed_nets = statements(routed, "NETS", routed_path)
    for name in names:
        for path, nets in ((patched_path, patched_nets), (routed_path, routed_nets)):
            if name not in nets:
                raise DefError(f"{path}: rerouted net {name} is not among its NETS")

    # The router may have added vias of its own. The patched DEF's must all
    # stay as they are.
    patched_vias = statements(patched, "VIAS", patched_path)
    routed_vias = statements(routed, "VIAS", routed_path)
    changed = [name for name in patched_vias if routed_vias.get(name) != patched_vias[name]]
    if changed:
        raise DefError(f"{routed_path}: vias of the patched DEF differ or are gone: {', '.join(changed[:5])}")

    out = []
    first, last, _ = section(patched, "VIAS", patched_path)
    out += patched[:first - 1] + [f"VIAS {len(routed_vias)} ;"]
    out += [line for lines in routed_vias.values() for line in lines]
    nets_first, nets_last, _ = section(patched, "NETS", patched_path)
    out += patched[last:nets_first]
    wanted = set(names)
    for name, lines in patched_nets.items():
        out += routed_nets[name] if name in wanted else lines
    out += patched[nets_last:]
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    added = len(routed_vias) - len(patched_vias)
    print(f"SPLICE {len(names)} nets from {routed_path} into {out_path}; {added} vias added")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF that the ECO wrote")
    parser.add_argument("--routed", required=True, help="DEF of the held-net route")
    parser.add_argument("--nets", required=True, help="rerouted nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        splice(args.patched, args.routed, args.nets, args.out)
    except DefError as error:
        print(f"FAIL splice: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
