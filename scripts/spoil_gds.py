#!/usr/bin/env python3
# ============================================================================
# spoil_gds.py  Bad GDS for the top metal check
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
options = parser.parse_args()

if not os.path.isfile(options.gds):
    sys.exit("FAIL GDS %s is missing" % options.gds)
layout = db.Layout()
layout.read(options.gds)
top = layout.cell(options.top)
if top is None:
    sys.exit("FAIL %s has no cell %s" % (options.gds, options.top))

# A TopMetal2 strap (134/0) of 10 x 200 um at the middle of the block
box = top.bbox()
centre = box.center()
strap = db.DBox(0, 0, 10.0, 200.0).moved(centre.x * layout.dbu - 5.0, centre.y * layout.dbu - 100.0)
top.shapes(layout.layer(134, 0)).insert(strap)

layout.write(options.output)
print("TopMetal2 strap added to %s in %s" % (options.top, options.output))
