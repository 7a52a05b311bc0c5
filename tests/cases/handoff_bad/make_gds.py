import sys

import klayout.db as db

# A block outline larger than its abstract, an instance of a cell without
# layout, and a second top cell.
layout = db.Layout()
layout.dbu = 0.00025
outline = layout.layer(235, 0)
block = layout.create_cell("voq_top")
block.shapes(outline).insert(db.DBox(0, 0, 12.0, 10.8))
inverter = layout.create_cell("INVx1_ASAP7_75t_R")
block.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(2.0, 2.0)))
stray = layout.create_cell("voq_top_old")
stray.shapes(outline).insert(db.DBox(0, 0, 10.8, 10.8))
layout.write(sys.argv[1])
