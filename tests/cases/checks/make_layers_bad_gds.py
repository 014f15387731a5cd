import sys

import klayout.db

# a cell with one M7 strap and one M8 strap, 70/0 and 80/0 in the kit's layer map
layout = klayout.db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layers_bad")
top.shapes(layout.layer(70, 0)).insert(klayout.db.Box(0, 0, 544, 20000))
top.shapes(layout.layer(80, 0)).insert(klayout.db.Box(0, 0, 20000, 288))
layout.write(sys.argv[1])
