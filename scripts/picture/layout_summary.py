# ============================================================================
# layout_summary.py
# Floorplan facts and density maps of a routed database
# ============================================================================
#
# openroad -no_init -python -exit -threads 2 scripts/picture/layout_summary.py DB JSON

import json
import math
import os
import sys

import odb

BIN = 20.0


def fail(message):
    print("FAIL picture: " + message)
    sys.exit(1)


def microns(box, dbu):
    return [round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def spread(grid, low, high, fixed, along_x, amount):
    # Shares amount between the bins that [low, high] crosses, by overlap
    first = max(0, int(low // BIN))
    last = min((len(grid[0]) if along_x else len(grid)) - 1, int(high // BIN))
    span = high - low
    for step in range(first, last + 1):
        overlap = min(high, (step + 1) * BIN) - max(low, step * BIN)
        if overlap <= 0:
            continue
        share = amount * overlap / span if span > 0 else amount
        if along_x:
            grid[fixed][step] += share
        else:
            grid[step][fixed] += share


if len(sys.argv) != 3:
    fail("usage: layout_summary.py DATABASE SUMMARY")
database_path, summary_path = sys.argv[1:]
if not os.path.isfile(database_path):
    fail("missing database " + database_path)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail("no block in " + database_path)
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()

die = microns(block.getDieArea(), dbu)
core = microns(block.getCoreArea(), dbu)
if die[2] <= die[0] or core[2] <= core[0]:
    fail("empty die or core area in " + database_path)

columns = int(math.ceil((die[2] - die[0]) / BIN))
rows = int(math.ceil((die[3] - die[1]) / BIN))
cell_grid = [[0.0] * columns for _ in range(rows)]
wire_grid = [[0.0] * columns for _ in range(rows)]

# ----------------------------------------------------------------------------
# SRAMs and standard cells
# ----------------------------------------------------------------------------
srams = []
cell_count = 0
cell_area = 0.0
for instance in block.getInsts():
    master = instance.getMaster()
    box = microns(instance.getBBox(), dbu)
    if master.isBlock():
        # The pin edge is the extent of the signal pins, as placed
        pin_boxes = [microns(iterm.getBBox(), dbu) for iterm in instance.getITerms()
                     if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        if not pin_boxes:
            fail("SRAM " + instance.getName() + " has no signal pins")
        pins = [min(b[0] for b in pin_boxes), min(b[1] for b in pin_boxes),
                max(b[2] for b in pin_boxes), max(b[3] for b in pin_boxes)]
        srams.append({"name": instance.getName(), "master": master.getName(),
                      "orient": instance.getOrient(), "box": box, "pins": pins})
        continue
    if master.getType() == "CORE_SPACER" or not instance.isPlaced():
        continue
    cell_count += 1
    cell_area += (box[2] - box[0]) * (box[3] - box[1])
    for row in range(max(0, int((box[1] - die[1]) // BIN)), min(rows, int((box[3] - die[1]) // BIN) + 1)):
        height = min(box[3] - die[1], (row + 1) * BIN) - max(box[1] - die[1], row * BIN)
        if height > 0:
            spread(cell_grid, box[0] - die[0], box[2] - die[0], row, True, (box[2] - box[0]) * height)

if not srams:
    fail("no SRAM instance in " + database_path)
if not cell_count:
    fail("no placed standard cell in " + database_path)

# ----------------------------------------------------------------------------
# Signal routing
# ----------------------------------------------------------------------------
wire_length = 0.0
wire_layers = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        segment = odb.dbWirePathShape()
        while paths.getNextShape(segment):
            if segment.shape.isVia():
                continue
            wire_layer = segment.layer
            wire_layers[wire_layer.getName()] = wire_layer.getRoutingLevel()
            x0, y0, x1, y1 = microns(segment.shape.getBox(), dbu)
            x0, x1, y0, y1 = x0 - die[0], x1 - die[0], y0 - die[1], y1 - die[1]
            if x1 - x0 >= y1 - y0:
                row = min(rows - 1, max(0, int(((y0 + y1) / 2) // BIN)))
                spread(wire_grid, x0, x1, row, True, x1 - x0)
                wire_length += x1 - x0
            else:
                column = min(columns - 1, max(0, int(((x0 + x1) / 2) // BIN)))
                spread(wire_grid, y0, y1, column, False, y1 - y0)
                wire_length += y1 - y0

if wire_length == 0.0:
    fail("no signal routing in " + database_path)

# ----------------------------------------------------------------------------
# Signal ports
# ----------------------------------------------------------------------------
ports = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if not bterm.getBPins():
        fail("port " + bterm.getName() + " has no pin")
    ports.append({"name": bterm.getName(), "direction": bterm.getIoType(),
                  "box": microns(bterm.getBBox(), dbu)})

if not ports:
    fail("no signal port in " + database_path)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
area = BIN * BIN
summary = {
    "generated": "generated by scripts/picture/layout_summary.py",
    "database": database_path,
    "design": block.getName(),
    "die": die,
    "core": core,
    "bin": BIN,
    "srams": sorted(srams, key=lambda sram: sram["name"]),
    "ports": ports,
    "cell_count": cell_count,
    "cell_area": round(cell_area),
    "wire_length": round(wire_length),
    "wire_layers": sorted(wire_layers, key=wire_layers.get),
    "cell_density": [[round(value / area, 3) for value in row] for row in cell_grid],
    "wire_density": [[round(value / area, 3) for value in row] for row in wire_grid],
}
directory = os.path.dirname(summary_path)
if directory:
    os.makedirs(directory, exist_ok=True)
with open(summary_path, "w") as stream:
    json.dump(summary, stream)

print("PICTURE %s: %d SRAMs, %d ports, %d cells (%.0f um2), %.0f um of signal wire"
      % (block.getName(), len(srams), len(ports), cell_count, cell_area, wire_length))
