#!/usr/bin/env python3
# ============================================================================
# move_shape.py
# Copy of a GDS with one base-layer shape moved
# ============================================================================
#
# $PYTHON_EXE tests/cases/base_check/move_shape.py --gds GDS --top CELL --layer 1/0 --dx 10 --out GDS

import argparse
import sys

import klayout.db as db

sys.dont_write_bytecode = True


def fail(message):
    print("FAIL move-shape: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS with one base-layer shape moved")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, help="GDS layer/datatype, for example 1/0")
    parser.add_argument("--dx", type=int, required=True, help="shift in x, database units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail("no cell %s in %s" % (args.top, args.gds))
    layer, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail("no layer %s in %s" % (args.layer, args.gds))

    # First placed cell with shapes on the layer
    chosen = None
    for instance in top.each_inst():
        if not instance.cell.bbox_per_layer(index).empty():
            chosen = instance
            break
    if chosen is None:
        fail("no instance of %s has shapes on %s" % (args.top, args.layer))
    cell_name = chosen.cell.name
    placement = chosen.trans

    # Flatten that one placement, then move one of its shapes
    before = {shape.polygon.to_s() for shape in top.shapes(index).each()}
    chosen.flatten()
    added = [shape for shape in top.shapes(index).each() if shape.polygon.to_s() not in before]
    if not added:
        fail("flattening %s gave no shape on %s" % (cell_name, args.layer))
    shape = min(added, key=lambda item: (item.bbox().left, item.bbox().bottom, item.bbox().right, item.bbox().top))
    original = shape.bbox()
    shape.transform(db.Trans(args.dx, 0))

    layout.write(args.out)
    print("Moved the %s shape at %s of the %s placed at %s by %d database units in x, into %s"
          % (args.layer, original, cell_name, placement, args.dx, args.out))


if __name__ == "__main__":
    main()
