# Bad input for the kit-memory check: a copy of a layout with one Metal1 rectangle added inside the kit's
# two-port memory, 1 um square, 10 um in from its lower left corner.
# Usage: python3 memory_edit.py IN.gds OUT.gds
import sys

import klayout.db as db

source, out = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
memory = layout.cell("RM_IHPSG13_2P_256x16_c2_bm_bist")
if memory is None:
    raise SystemExit(f"{source} holds no two-port memory")
box = memory.bbox().to_dtype(layout.dbu)
metal1 = layout.layer(8, 0)
memory.shapes(metal1).insert(db.DBox(box.left + 10.0, box.bottom + 10.0, box.left + 11.0, box.bottom + 11.0))
layout.write(out)
