# ============================================================================
# layout_summary.py
# Floorplan facts, spare groups and density maps of a database
# ============================================================================
#
# openroad -no_init -python -exit -threads 2 scripts/picture/layout_summary.py DB JSON

import json
import math
import os
import re
import sys

import odb

BIN = 20.0
SWITCH_OUTPUTS = {"u_clock_switch.u_core_nand": "core", "u_clock_switch.u_ctrl_nand": "control"}


def fail(message):
    print("FAIL picture: " + message)
    sys.exit(1)


def clock_domain(instance):
    # The tree holds inverters, buffers and clock gates, so the clock pin is
    # traced back through their A or CLK input to the switch's output NAND.
    net = instance.findITerm("CLK").getNet()
    for _ in range(64):
        driver = net.getFirstOutput() if net is not None else None
        if driver is None:
            return None
        source = driver.getInst()
        if source.getName() in SWITCH_OUTPUTS:
            return SWITCH_OUTPUTS[source.getName()]
        feed = source.findITerm("A") or source.findITerm("CLK")
        if feed is None:
            return None
        net = feed.getNet()
    return None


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
spares = {}
cell_count = 0
cell_area = 0.0
for instance in block.getInsts():
    # Spares by group, and in the density as well
    if instance.getName().startswith("spare_"):
        match = re.fullmatch(r"(spare_g\d+)_([a-z]+\d*)", instance.getName())
        if match is None:
            fail("spare %s is not named spare_g<NNN>_<kind>" % instance.getName())
        if not instance.isPlaced():
            fail("spare %s is not placed" % instance.getName())
        spares.setdefault(match.group(1), []).append((match.group(2), instance))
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
    print("PICTURE no signal routing in " + database_path)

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
# Spare groups
# ----------------------------------------------------------------------------
# Only the groups at an SRAM pin edge carry the delay cells dly2 to dly5.
SRAM_EDGE_KINDS = {"dly2", "dly3", "dly4", "dly5"}
spare_groups = []
for name, members in sorted(spares.items()):
    boxes = [microns(instance.getBBox(), dbu) for _, instance in members]
    domains = set()
    for kind, instance in members:
        if instance.findITerm("CLK") is None:
            continue
        domain = clock_domain(instance)
        if domain is None:
            fail("the clock of spare %s does not trace back to the clock switch" % instance.getName())
        domains.add(domain)
    spare_groups.append({"name": name, "cells": len(members),
                         "clock": "control" if "control" in domains else "core",
                         "sram_edge": any(kind in SRAM_EDGE_KINDS for kind, _ in members),
                         "box": [min(box[0] for box in boxes), min(box[1] for box in boxes),
                                 max(box[2] for box in boxes), max(box[3] for box in boxes)]})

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
    "spare_groups": spare_groups,
    "spare_cells": sum(group["cells"] for group in spare_groups),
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
print("PICTURE %s: %d spare groups of %d cells, %d on the control clock, %d with SRAM-edge delay cells"
      % (block.getName(), len(spare_groups), summary["spare_cells"],
         sum(group["clock"] == "control" for group in spare_groups),
         sum(group["sram_edge"] for group in spare_groups)))
