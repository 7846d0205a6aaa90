"""Writes a small GDS whose inverter input sits on 100 um2 of Metal1, with an antenna diode joined only by Metal2."""
import sys

import klayout.db as db

stdcell_gds, out = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(stdcell_gds)
top = layout.create_cell("antenna_case")
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    sys.exit(f"FAIL {stdcell_gds} lacks sg13g2_inv_1 or sg13g2_antennanp")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(diode.cell_index(), db.Trans(db.Point(-320000, 0))))

# Metal1 from the inverter's input 300 um to the west, and a Metal2 jumper from its end to the diode's pin
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
top.shapes(metal1).insert(db.Box(-300000, 1520, 625, 1850))
top.shapes(via1).insert(db.Box(-299900, 1590, -299710, 1780))
top.shapes(via1).insert(db.Box(-319600, 2300, -319410, 2490))
top.shapes(metal2).insert(db.Box(-319700, 1550, -299610, 2550))

# only the case and the two cells that it places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out)
