import sys

import klayout.db as db

# The stream puts each port's shape on the pin datatype alone, and the router's wire need not cover all of
# it. The pins are copied onto the drawn metal of the top cell, so that a top level finds metal wherever the
# abstract has a pin.
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    pins = db.Region(top.shapes(index))
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    missing = pins - db.Region(top.begin_shapes_rec(drawn))
    top.shapes(drawn).insert(missing)
    copied += missing.count()
layout.write(path)
print(f"gds_pins: {copied} pin shapes copied onto drawn metal in {path}")
