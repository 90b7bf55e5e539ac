import sys

import klayout.db as db

# A block GDS streamed without the partition's layout: its cell stands as an empty outline, and no bank is there.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("passaic_ldm")
partition = layout.create_cell("ldm_channel")
top.insert(db.CellInstArray(partition.cell_index(), db.Trans(0, 0)))
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[1])
