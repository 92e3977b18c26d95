"""Copies the top cell's pin shapes (datatype 251) to the drawn datatype (0) of their
layer, which the DRC deck and the top level's wires read, and writes the GDS without a time
stamp.

Usage: python gds_pins.py IN.gds OUT.gds TOPCELL
"""

import sys

import klayout.db as db

PIN, DRAWN = 251, 0

source, target, name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(name)
if top is None:
    sys.exit(f"{source} has no cell {name}")

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    drawn = layout.layer(info.layer, DRAWN)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(db.Region(shapes))

# no time stamp, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"{target}: {copied} pin shapes copied to datatype {DRAWN}")
