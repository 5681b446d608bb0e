import os
import re

import pya

build = os.path.abspath(os.environ["BUILD_DIR"])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
final = os.path.join(build, "sfs_top", "final")
partition_gds = os.environ["CORR_GDS"]

# VIEWS
# KLayout raises rather than exits on a fault, because an exit from its Python ends the run with code 0.
memories = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    *[os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in memories],
    os.path.join(build, "sfs_corr", "abstract", "sfs_corr.lef"),
]
gds_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    *[os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in memories],
    partition_gds,
]
for path in lef_files + gds_files:
    if not os.path.exists(path):
        raise RuntimeError(f"missing view: {path}")

# READ
# The LEF files are named in full, since the technology file looks for them beside the DEF and drops the
# vias of any it misses with only a warning. Each macro of the DEF takes its layout from the GDS files.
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
layout.read(os.path.join(final, "sfs_top.def"), options)
top = layout.cell("sfs_top")
if top is None:
    raise RuntimeError("the DEF holds no sfs_top")

# ONE COPY OF EACH KIT CELL
# The partition's GDS carries its own copies of the kit's cells. Where the top also reads the kit's file of a
# cell, the reader keeps both and renames the partition's copy (NAME$1); sign-off then no longer knows that copy
# as the kit's memory and checks inside it. Each renamed copy that a level places must equal the kit's cell on
# every layer, with its tree flattened. Its placements are moved to the kit's cell, and the copy is deleted with
# the cells below it that nothing else uses.
kit_names = set()
for path, library in zip(gds_files, libraries):
    if path != partition_gds:
        kit_names |= {cell.name for cell in library.each_cell()}
renamed = re.compile(r"(.+?)(\$\d+)+")


def renamed_kit_cell(cell):
    """The kit's name of a renamed copy that the top or the partition places, or None."""
    match = renamed.fullmatch(cell.name)
    if match is None or match.group(1) not in kit_names:
        return None
    if not any(layout.cell(parent).name in ("sfs_top", "sfs_corr") for parent in cell.each_parent_cell()):
        return None
    return match.group(1)


def flat_layers(cell):
    result = {}
    for index in layout.layer_indexes():
        region = pya.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            result[(info.layer, info.datatype)] = region
    return result


def layer_areas(cell):
    return {key: region.area() for key, region in flat_layers(cell).items()}


duplicates = {}
for cell in layout.each_cell():
    name = renamed_kit_cell(cell)
    if name is None:
        continue
    original = layout.cell(name)
    if original is None:
        raise RuntimeError(f"{cell.name} has no kit cell {name}")
    ours, theirs = flat_layers(cell), flat_layers(original)
    if set(ours) != set(theirs) or any(not (ours[key] ^ theirs[key]).is_empty() for key in ours):
        raise RuntimeError(f"{cell.name} differs from the kit's {name}")
    duplicates[cell.cell_index()] = original.cell_index()
merged = sorted(layout.cell(index).name for index in duplicates)

# Each parent's instances are rebuilt in one pass, since editing one instance in place can leave the others'
# handles stale. The parent's layout, layer by layer, and its instance count must come out the same.
parents = sorted({parent for index in duplicates for parent in layout.cell(index).each_parent_cell()})
for parent_index in parents:
    parent = layout.cell(parent_index)
    before_areas, before_count = layer_areas(parent), parent.child_instances()
    instances = []
    for inst in parent.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = duplicates.get(array.cell_index, array.cell_index)
        instances.append((array, inst.prop_id))
    parent.clear_insts()
    for array, prop_id in instances:
        if prop_id:
            parent.insert(array, prop_id)
        else:
            parent.insert(array)
    if parent.child_instances() != before_count or layer_areas(parent) != before_areas:
        raise RuntimeError(f"{parent.name} changed while its kit cells were merged")
for index in duplicates:
    if layout.is_valid_cell_index(index) and layout.cell(index).parent_cells() == 0:
        layout.prune_cell(index, -1)
left = sorted(cell.name for cell in layout.each_cell() if renamed_kit_cell(cell) is not None)
if left:
    raise RuntimeError("kit cells still renamed: " + " ".join(left[:20]))
print(f"kit cells merged into one copy: {len(merged)} ({' '.join(merged[:10])}), in {len(parents)} parents")

# CHECKS
# Each placed cell has a layout. The memories' GDS brings a few empty cells of its own, which come in
# once for each memory that holds them, so their copies are renamed with a suffix.
kit_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_\w+(\$\d+)?$")
empty = sorted(
    layout.cell(index).name for index in top.called_cells()
    if layout.cell(index).is_empty() and not kit_empty.match(layout.cell(index).name)
)
if empty:
    raise RuntimeError(f"{len(empty)} cells without a layout: {' '.join(empty[:20])}")
if layout.cell("sfs_corr") is None or layout.cell("sfs_corr").is_empty():
    raise RuntimeError("the partition has no layout")
pin_shapes = sum(top.shapes(layout.layer(info)).size() for info in layout.layer_infos() if info.datatype == 2)
if pin_shapes == 0:
    raise RuntimeError("the stream has no pin shapes on datatype 2")

layout.write(os.path.join(final, "sfs_top.gds"))
print(f"wrote sfs_top.gds: {len(top.called_cells())} cells, {pin_shapes} pin shapes")
