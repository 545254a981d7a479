# expect: still named eru
# view: .gds
# The top cell named eru again.
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cells()[0].name = "eru"
layout.write(sys.argv[2])
