#!/usr/bin/env python3
# ============================================================================
# fill_shapes.py
# Metal fill boxes of a GDS as text
# ============================================================================
#
# $PYTHON_EXE scripts/fill/fill_shapes.py --gds GDS --top CELL --out FILE
#
# One line a box: layer name, then x1 y1 x2 y2 in um.

import argparse
import sys

import klayout.db as db

sys.dont_write_bytecode = True

# Routing layers by LEF name, as the database knows them
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]

FILL_DATATYPE = 22


def fail(message):
    print("FAIL fill-shapes: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write the metal fill boxes of a GDS top cell.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (arguments.gds, error))
    top = layout.cell(arguments.top)
    if top is None:
        fail("no cell %s in %s" % (arguments.top, arguments.gds))

    total = 0
    with open(arguments.out, "w") as output:
        for name, number in METALS:
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                print("FILL SHAPES %-10s 0 boxes" % name)
                continue
            count = 0
            for shape in top.begin_shapes_rec(index).each():
                if not shape.shape().is_box():
                    fail("fill shape on %s is no box: %s" % (name, shape.shape()))
                box = shape.shape().dbox.transformed(shape.dtrans())
                output.write("%s %.4f %.4f %.4f %.4f\n" % (name, box.left, box.bottom, box.right, box.top))
                count += 1
            print("FILL SHAPES %-10s %d boxes" % (name, count))
            total += count
    if not total:
        fail("no fill on datatype %d in %s" % (FILL_DATATYPE, arguments.gds))
    print("FILL SHAPES %d boxes written to %s" % (total, arguments.out))


if __name__ == "__main__":
    main()
