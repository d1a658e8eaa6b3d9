#!/usr/bin/env python3
# ============================================================================
# handoff_gds_abstract.py : top GDS with an abstract partition, renamed SRAMs
# ============================================================================

# The partition is placed as an empty outline, as a merge without the
# partition's own GDS leaves it, and the SRAM cell carries a suffix, as a
# second cell of its name gets from the merge.

import sys

import klayout.db as db

out_top, out_partition = sys.argv[1], sys.argv[2]

partition_layout = db.Layout()
partition_layout.dbu = 0.001
partition = partition_layout.create_cell("llr_port")
metal = partition_layout.layer(19, 0)
partition.shapes(metal).insert(db.Box(0, 0, 1000, 200))
partition_layout.write(out_partition)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cecina_llr")
outline = layout.create_cell("llr_port")
sram = layout.create_cell("fakeram_256x128$1")
for index in range(8):
    top.insert(db.CellInstArray(outline.cell_index(), db.Trans(db.Point(index * 50000, 0))))
for index in range(16):
    top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Point(index * 25000, 400000))))
layout.write(out_top)
