#!/usr/bin/env python3
# ============================================================================
# layer_digest.py
# SHA-256 of each GDS layer below Metal1
# ============================================================================
#
# $PYTHON_EXE scripts/release/layer_digest.py --gds GDS --top CELL --table LYP --out FILE [--label TEXT] [--jobs N]
#     [--every-layer]

import argparse
import hashlib
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.dont_write_bytecode = True

FIRST_METAL = "Metal1"

# Purposes that never reach a mask
MARKER_PURPOSES = {"label", "pin", "net", "boundary", "text", "lvs", "nofill", "noqrc"}

CHUNK = 100000


def fail(message):
    print("FAIL layer-digest: " + message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layers from the kit's table
# ----------------------------------------------------------------------------
# The table lists the process layers bottom up as far as the passivation, so
# every layer named ahead of the first Metal1 entry is a front-end layer. All
# entries of such a name count, wherever they stand, because PWell.drawing is
# listed after the top metals.
def base_layers(table_path):
    try:
        root = ElementTree.parse(table_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read the layer table %s: %s" % (table_path, error))

    entries = []
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not source:
            continue
        if not name or "." not in name:
            fail("entry '%s' of source %s in %s has no LAYER.PURPOSE name" % (name, source, table_path))
        layer_name, purpose = name.split(".", 1)
        numbers = source.split("@")[0]
        try:
            layer, datatype = (int(part) for part in numbers.split("/"))
        except ValueError:
            fail("unparsed source '%s' of %s in %s" % (source, name, table_path))
        entries.append((layer_name, purpose, layer, datatype))

    names = [entry[0] for entry in entries]
    if FIRST_METAL not in names:
        fail("no %s entry in %s" % (FIRST_METAL, table_path))
    front_names = set(names[:names.index(FIRST_METAL)])

    layers = []
    seen = set()
    for layer_name, purpose, layer, datatype in entries:
        if layer_name not in front_names or purpose in MARKER_PURPOSES:
            continue
        if (layer, datatype) in seen:
            fail("%s.%s repeats GDS %d/%d in %s" % (layer_name, purpose, layer, datatype, table_path))
        seen.add((layer, datatype))
        layers.append(("%s.%s" % (layer_name, purpose), layer, datatype))
    if not layers:
        fail("no front-end layer in %s" % table_path)
    return layers


# Every layer that the GDS holds, named from the table where it names it
def every_layer(table_path, gds_path, top_name):
    names = {}
    try:
        root = ElementTree.parse(table_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read the layer table %s: %s" % (table_path, error))
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not source or not name:
            continue
        try:
            layer, datatype = (int(part) for part in source.split("@")[0].split("/"))
        except ValueError:
            fail("unparsed source '%s' of %s in %s" % (source, name, table_path))
        names.setdefault((layer, datatype), name)

    layout, top = open_layout(gds_path, top_name)
    if top is None:
        fail("no cell %s in %s" % (top_name, gds_path))
    numbers = sorted({(info.layer, info.datatype) for info in
                      (layout.get_info(index) for index in layout.layer_indexes())})
    layers = [(names.get(number, "%d/%d" % number), number[0], number[1]) for number in numbers]
    if len({layer[0] for layer in layers}) != len(layers):
        fail("the table gives two GDS layers of %s one name" % gds_path)
    return layers


# ----------------------------------------------------------------------------
# Canonical outline of one polygon
# ----------------------------------------------------------------------------
# Each shape is written as its outline in database units: the hull clockwise
# from its lowest-leftmost point, then each hole counter-clockwise from its own,
# holes in text order. Redundant points are dropped, so a box, a path and a
# polygon of the same geometry give the same line.
def contour(points, clockwise):
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    kept = []
    count = len(points)
    for index in range(count):
        before, here, after = points[index - 1], points[index], points[(index + 1) % count]
        cross = (here[0] - before[0]) * (after[1] - here[1]) - (here[1] - before[1]) * (after[0] - here[0])
        if cross != 0:
            kept.append(here)
    if len(kept) < 3:
        return None

    area = 0
    for index in range(len(kept)):
        x1, y1 = kept[index - 1]
        x2, y2 = kept[index]
        area += x1 * y2 - x2 * y1
    if (area < 0) != clockwise:
        kept.reverse()
    start = kept.index(min(kept))
    kept = kept[start:] + kept[:start]
    return " ".join("%d %d" % point for point in kept)


def outline(polygon):
    if polygon.is_box():
        box = polygon.bbox()
        left, bottom, right, top = box.left, box.bottom, box.right, box.top
        return "%d %d %d %d %d %d %d %d" % (left, bottom, left, top, right, top, right, bottom)

    hull = contour([(point.x, point.y) for point in polygon.each_point_hull()], True)
    if hull is None:
        return None
    holes = []
    for hole in range(polygon.holes()):
        text = contour([(point.x, point.y) for point in polygon.each_point_hole(hole)], False)
        if text is not None:
            holes.append(text)
    return " / ".join([hull] + sorted(holes))


# ----------------------------------------------------------------------------
# Digest of one layer
# ----------------------------------------------------------------------------
# The region reads every shape of the layer through the hierarchy, in top-cell
# coordinates, and leaves texts out. Sorting the lines makes the digest blind to
# the order of shapes and cells.
WORKER = {}


def open_layout(gds_path, top_name):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(top_name)
    return layout, top


def start_worker(gds_path, top_name):
    WORKER["layout"], WORKER["top"] = open_layout(gds_path, top_name)


def layer_digest(job):
    name, layer, datatype = job
    started = time.time()
    layout, top = WORKER["layout"], WORKER["top"]
    index = layout.find_layer(layer, datatype)

    lines = []
    degenerate = 0
    if index is not None:
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            line = outline(polygon)
            if line is None:
                degenerate += 1
            else:
                lines.append(line)
    lines.sort()

    digest = hashlib.sha256()
    for first in range(0, len(lines), CHUNK):
        digest.update(("\n".join(lines[first:first + CHUNK]) + "\n").encode("ascii"))
    return name, layer, datatype, len(lines), degenerate, digest.hexdigest(), time.time() - started


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of each GDS layer below Metal1")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True, help="the kit's KLayout layer table (sg13g2.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", help="how the first line names the GDS (default: its path)")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--every-layer", action="store_true",
                        help="every layer in the GDS, metal and fill included, in place of those below Metal1")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail("missing GDS %s" % args.gds)
    if not os.path.isfile(args.table):
        fail("missing layer table %s" % args.table)

    if args.every_layer:
        layers = every_layer(args.table, args.gds, args.top)
        print("Every layer of %s, named from %s:" % (args.gds, args.table))
    else:
        layers = base_layers(args.table)
        print("Layers below %s from %s:" % (FIRST_METAL, args.table))
    for name, layer, datatype in layers:
        print("  %-22s %d/%d" % (name, layer, datatype))

    # Whole-file checks
    try:
        layout, top = open_layout(args.gds, args.top)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (args.gds, error))
    if top is None:
        fail("no cell %s in %s" % (args.top, args.gds))
    if abs(layout.dbu - 0.001) > 1e-12:
        fail("database unit %g um in %s, expected 0.001" % (layout.dbu, args.gds))
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        fail("cells placed but not defined in %s: %s" % (args.gds, ", ".join(ghosts[:10])))

    listed = {(layer, datatype) for _, layer, datatype in layers}
    others = sorted((info.layer, info.datatype) for info in
                    (layout.get_info(index) for index in layout.layer_indexes())
                    if (info.layer, info.datatype) not in listed)
    print("Other layers in the GDS, not digested: " + " ".join("%d/%d" % pair for pair in others))
    del layout, top

    # Digests, one layer a job
    jobs = max(1, args.jobs)
    results = {}
    if jobs == 1:
        start_worker(args.gds, args.top)
        for job in layers:
            result = layer_digest(job)
            results[result[0]] = result
            print("  %-22s %9d shapes  %5.1f s" % (result[0], result[3], result[6]), flush=True)
    else:
        context = multiprocessing.get_context("spawn")
        with context.Pool(jobs, initializer=start_worker, initargs=(args.gds, args.top)) as pool:
            for result in pool.imap_unordered(layer_digest, layers):
                results[result[0]] = result
                print("  %-22s %9d shapes  %5.1f s" % (result[0], result[3], result[6]), flush=True)

    degenerate = sum(result[4] for result in results.values())
    if degenerate:
        fail("%d shapes without area in the digested layers of %s" % (degenerate, args.gds))

    # Digest file
    label = args.label or args.gds
    lines = ["# Generated by scripts/release/layer_digest.py from %s (file SHA-256 %s), top cell %s"
             % (label, file_sha256(args.gds), args.top),
             "# %-20s %-7s %10s  %s" % ("layer", "gds", "shapes", "sha256")]
    for name, layer, datatype in layers:
        result = results[name]
        lines.append("%-22s %-7s %10d  %s" % (name, "%d/%d" % (layer, datatype), result[3], result[5]))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("Wrote %s: %d layers" % (args.out, len(layers)))


if __name__ == "__main__":
    main()
