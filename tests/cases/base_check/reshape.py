#!/usr/bin/env python3
# ============================================================================
# reshape.py
# Copy of a GDS in another hierarchy and shape order
# ============================================================================
#
# $PYTHON_EXE tests/cases/base_check/reshape.py --gds GDS --top CELL --every 25 --out GDS

import argparse
import sys

import klayout.db as db

sys.dont_write_bytecode = True


def fail(message):
    print("FAIL reshape: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS in another hierarchy and shape order")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--every", type=int, required=True, help="flatten every Nth placement of the top cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail("no cell %s in %s" % (args.top, args.gds))

    # Every Nth placement and the first SRAM, flattened into the top
    # Flattening placement by placement updates the whole layout each time, so
    # the placements are taken out together and put back in reverse order.
    placements = [instance.cell_inst.dup() for instance in top.each_inst()]
    sram = next((number for number, placement in enumerate(placements)
                 if number % args.every and layout.cell(placement.cell_index).name.startswith("RM_IHPSG13_")), None)
    if sram is None:
        fail("no SRAM placed in %s" % args.top)
    sram_name = layout.cell(placements[sram].cell_index).name

    layout.start_changes()
    top.clear_insts()
    flattened = 0
    for number in reversed(range(len(placements))):
        placement = placements[number]
        if number % args.every and number != sram:
            top.insert(placement)
            continue
        child = layout.cell(placement.cell_index)
        for transform in placement.each_cplx_trans():
            for index in layout.layer_indexes():
                top.shapes(index).insert(child.begin_shapes_rec(index), transform)
        flattened += 1
    layout.end_changes()

    # Top-cell shapes in reverse order, boxes written as polygons
    shapes = 0
    for index in layout.layer_indexes():
        container = top.shapes(index)
        polygons = [shape.polygon for shape in container.each() if not shape.is_text()]
        texts = [shape.text for shape in container.each() if shape.is_text()]
        container.clear()
        for polygon in reversed(polygons):
            container.insert(polygon)
        for text in texts:
            container.insert(text)
        shapes += len(polygons)

    layout.write(args.out)
    print("Flattened %d placements (one of them %s) into %s and rewrote its %d shapes in reverse order into %s"
          % (flattened, sram_name, args.top, shapes, args.out))


if __name__ == "__main__":
    main()
