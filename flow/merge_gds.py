import os
import sys

import pya

level = os.environ["LEVEL"]
build = os.path.abspath(os.environ["BUILD_DIR"])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
final = os.path.join(build, level, "final")

# VIEWS
# The kit's own memory views, as in the layout flow. LEF paths are given in full, because the technology
# file counts them from the DEF's folder and drops the vias of any it misses with only a warning.
memories = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in memories]
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in memories
]
if level == "sfs_top":
    lef_files.append(os.path.join(build, "sfs_corr", "abstract", "sfs_corr.lef"))
    gds_files.append(os.path.join(build, "sfs_corr", "final", "sfs_corr.gds"))
for path in lef_files + gds_files:
    if not os.path.exists(path):
        raise RuntimeError(f"missing view: {path}")

# READ
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False

libraries = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.path.join(final, level + ".def"), options)
top = layout.top_cell()

# CHECKS
# Every placed cell must come from a GDS. The reader falls back on a cell's LEF where no GDS holds it, and
# the stream then carries its pins and obstructions in place of its layout.
library_cells = {cell.name for library in libraries for cell in library.each_cell()}
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed if name not in library_cells and not name.startswith("VIA_"))
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(missing[:20]))

# PINS
# Pin shapes come out of the DEF on datatype 2 and their names on datatype 25, which the kit's decks read.
pin_shapes = 0
for info in layout.layer_infos():
    if info.datatype == 2:
        pin_shapes += top.shapes(layout.layer(info)).size()
if pin_shapes == 0:
    raise RuntimeError("the stream has no pin shapes on datatype 2")

layout.write(os.path.join(final, level + ".gds"))
print(f"wrote {level}.gds: {len(placed)} masters, {pin_shapes} pin shapes")
