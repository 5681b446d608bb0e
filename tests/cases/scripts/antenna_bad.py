# Bad input for the GDS antenna check: one inverter whose input carries 100 um2 of Metal2 and no diode.
import os
import sys

import klayout.db as db

library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
out = sys.argv[1]

layout = db.Layout()
layout.read(library)
top = layout.create_cell("antenna_bad")
inverter = layout.cell("sg13g2_inv_1")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))

# INPUT WIRE
# The via lands on the input pin (Metal1, 0.31 to 0.625 by 1.52 to 1.85), and the Metal2 wire runs 500 um
# west, away from every other shape of the cell.
metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)
top.shapes(via1).insert(db.DBox(0.3725, 1.59, 0.5625, 1.78))
top.shapes(metal2).insert(db.DBox(-500.0, 1.585, 0.6125, 1.785))

layout.write(out)
