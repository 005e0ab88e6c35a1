#!/usr/bin/env python3
# ============================================================================
# bad_fill.py
# Small GDS whose fill breaks four filler rules
# ============================================================================
#
# $PYTHON_EXE tests/cases/fill/bad_fill.py --top CELL --out GDS

import argparse
import sys

import klayout.db as db

sys.dont_write_bytecode = True

# Rule each pair of boxes breaks, GDS layer, and the two boxes in um
#            rule        layer  first box                second box
FAULTS = [("AFil.b",    1,     (0.0, 0.0, 3.4, 3.4),    (3.7, 0.0, 7.1, 3.4)),
          ("M2Fil.b",   10,    (0.0, 20.0, 2.0, 25.0),  (2.3, 20.0, 4.3, 25.0)),
          ("M3Fil.a1",  30,    (0.0, 40.0, 5.0, 42.0),  (10.0, 40.0, 15.0, 40.6)),
          ("TM1Fil.b",  126,   (0.0, 60.0, 5.0, 70.0),  (7.0, 60.0, 12.0, 70.0))]

FILL_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser(description="Write a small GDS whose fill breaks four filler rules.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.top)
    for rule, layer, first, second in FAULTS:
        shapes = top.shapes(layout.layer(layer, FILL_DATATYPE))
        shapes.insert(db.DBox(*first))
        shapes.insert(db.DBox(*second))
        print("BAD FILL %-9s on %d/%d" % (rule, layer, FILL_DATATYPE))
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
