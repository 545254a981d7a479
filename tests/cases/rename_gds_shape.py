# expect: differs beyond the cell name
# view: .gds
# One box of 0.1 by 0.1 um more on M1 (19/0) at the origin of the renamed top
# cell.
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
top.shapes(layout.layer(db.LayerInfo(19, 0))).insert(db.DBox(0, 0, 0.1, 0.1))
layout.write(sys.argv[2])
