#!/usr/bin/env python3
# ============================================================================
# top_metal.py  Shapes on the chip's top metal in the block GDS
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer map")
parser.add_argument("--top", required=True)
parser.add_argument("--summary", required=True)
options = parser.parse_args()

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# TopVia2 only joins TopMetal1 to TopMetal2, so it belongs to the chip too.
forbidden = {}
for line in open(options.layer_map):
    fields = line.split()
    if len(fields) >= 4 and fields[0] in ("TopMetal2", "TopVia2"):
        forbidden.setdefault(int(fields[2]), fields[0])
if sorted(set(forbidden.values())) != ["TopMetal2", "TopVia2"]:
    sys.exit("FAIL %s names no TopMetal2 or TopVia2 layer" % options.layer_map)

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(options.gds)
except RuntimeError as error:
    sys.exit("FAIL %s cannot be read: %s" % (options.gds, error))
top = layout.cell(options.top)
if top is None:
    sys.exit("FAIL %s has no cell %s" % (options.gds, options.top))

counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in forbidden:
        continue
    shapes = 0
    area = 0.0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shapes += 1
        area += iterator.shape().bbox().transformed(iterator.trans()).area() * layout.dbu * layout.dbu
        iterator.next()
    if shapes:
        counts["%s %d/%d" % (forbidden[info.layer], info.layer, info.datatype)] = (shapes, area)

layers = len(layout.layer_indexes())
total = sum(shapes for shapes, _ in counts.values())
if total:
    detail = ", ".join("%s: %d shapes, %.1f um2" % (name, shapes, area) for name, (shapes, area) in sorted(counts.items()))
    line = "FAIL %s: %d shapes on TopMetal2 or TopVia2 (%s)" % (options.top, total, detail)
else:
    line = "pass %s: no shape on TopMetal2 (layer %s) or TopVia2 (layer %s) in %d layers, macros included" % (
        options.top,
        "/".join(str(layer) for layer, name in sorted(forbidden.items()) if name == "TopMetal2"),
        "/".join(str(layer) for layer, name in sorted(forbidden.items()) if name == "TopVia2"),
        layers)
print(line)
with open(options.summary, "w") as summary:
    summary.write(line + "\n")
print("TOP METAL CHECK %s" % ("FAILED" if total else "PASSED"))
sys.exit(1 if total else 0)
