import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# TRANSISTOR WITH AN UNPROTECTED GATE
box(1, 0.0, 0.0, 2.0, 1.0)
box(5, 0.9, -0.5, 1.03, 2.5)
box(5, 0.7, 2.0, 1.23, 2.5)
box(6, 0.85, 2.1, 1.01, 2.26)

# LARGE METAL1 PLATE ON THE GATE
box(8, 0.0, 2.0, 50.0, 52.0)

layout.write(sys.argv[1])
