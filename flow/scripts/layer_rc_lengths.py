# ============================================================================
# layer_rc_lengths.py  Routed wire per layer and vias per cut layer, per net
# ============================================================================
# Run with openroad -python. Reads LAYER_RC_ODB, a routed database, and
# writes LAYER_RC_LENGTHS: a header line, then one line per routed signal
# or clock net with its wire length on each routing layer (database units)
# and its via count on each cut layer. fit_layer_rc.py reads it.

import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["LAYER_RC_ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
cuts = [layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"]
columns = routing + cuts


def cut_layer(shape):
    via = shape.getTechVia()
    boxes = via.getBoxes() if via is not None else shape.getVia().getBoxes()
    for box in boxes:
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer.getName()
    sys.exit(f"a via on net {net.getName()} has no cut layer")


written = 0
with open(os.environ["LAYER_RC_LENGTHS"], "w") as out:
    out.write(" ".join(["net", str(block.getDbUnitsPerMicron())] + columns) + "\n")
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        counts = dict.fromkeys(columns, 0)
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    counts[cut_layer(shape)] += 1
                    continue
                width = shape.xMax() - shape.xMin()
                height = shape.yMax() - shape.yMin()
                counts[shape.getTechLayer().getName()] += max(width, height) - min(width, height)
        out.write(" ".join([net.getName(), net.getSigType()] + [str(counts[c]) for c in columns]) + "\n")
        written += 1

if written == 0:
    sys.exit("no routed net in " + os.environ["LAYER_RC_ODB"])
print(f"{written} routed nets written to {os.environ['LAYER_RC_LENGTHS']}")
