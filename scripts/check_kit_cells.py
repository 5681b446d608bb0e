# Kit memories in the layout: each memory cell that a GDS file holds under the kit's name must equal the kit's
# own GDS shape for shape, on every layer, with its whole tree flattened, and the file may hold no renamed copy
# of it (NAME$1), which sign-off would not know as the kit's memory. The flow merges the kit's memory
# layouts into the partition's GDS and the top's, and nothing may edit them on the way.
#
# Usage: python3 scripts/check_kit_cells.py GDS EXPECTED [GDS EXPECTED ...]
# EXPECTED is a comma-separated list of the kit's memory names that the file must hold. Prints one line per
# memory and PASS or FAIL; exits 1 on any difference, on a missing memory or file, and on any error.
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds")


def cell_tree(layout, cell):
    """The number of cells in a cell's tree, the cell included."""
    return len(set(cell.called_cells())) + 1


def layers_of(layout):
    """Layer and datatype to layer index."""
    return {(layout.get_info(i).layer, layout.get_info(i).datatype): i for i in layout.layer_indexes()}


def compare(ours, our_cell, kit, kit_cell):
    """The layers on which the memory's flattened layout differs from the kit's, compared in nm. Cells are
    not matched by name, since merging two memories that share sub-cell names renames one copy."""
    differences = []
    scale_ours = db.ICplxTrans(ours.dbu / 0.001)
    scale_kit = db.ICplxTrans(kit.dbu / 0.001)
    our_layers = layers_of(ours)
    kit_layers = layers_of(kit)
    for key in sorted(set(our_layers) | set(kit_layers)):
        a = db.Region()
        if key in our_layers:
            a = db.Region(our_cell.begin_shapes_rec(our_layers[key])).transformed(scale_ours)
        b = db.Region()
        if key in kit_layers:
            b = db.Region(kit_cell.begin_shapes_rec(kit_layers[key])).transformed(scale_kit)
        if not (a ^ b).is_empty():
            differences.append(f"layer {key[0]}/{key[1]} differs ({a.count()} against {b.count()} shapes)")
    return differences


def main(args):
    if not args or len(args) % 2:
        raise SystemExit("usage: check_kit_cells.py GDS EXPECTED [GDS EXPECTED ...]")
    failed = False
    for path, expected in zip(args[0::2], args[1::2]):
        if not os.path.isfile(path):
            raise RuntimeError(f"missing layout: {path}")
        ours = db.Layout()
        ours.read(path)
        names = [name for name in expected.split(",") if name]
        if not names:
            raise RuntimeError(f"no memory named for {path}")
        for name in names:
            kit_path = os.path.join(KIT, name + ".gds")
            if not os.path.isfile(kit_path):
                raise RuntimeError(f"missing kit layout: {kit_path}")
            kit = db.Layout()
            kit.read(kit_path)
            if kit.cell(name) is None:
                raise RuntimeError(f"{kit_path} holds no cell {name}")
            if ours.cell(name) is None:
                print(f"     {os.path.basename(path)} {name}: not in the layout")
                failed = True
                continue
            copies = sorted(cell.name for cell in ours.each_cell()
                            if re.fullmatch(re.escape(name) + r"(\$\d+)+", cell.name))
            if copies:
                print(f"     {os.path.basename(path)} {name}: renamed copies {' '.join(copies)}")
                failed = True
            differences = compare(ours, ours.cell(name), kit, kit.cell(name))
            cells = cell_tree(kit, kit.cell(name))
            verdict = "equal" if not differences else f"{len(differences)} differences"
            print(f"     {os.path.basename(path)} {name}: {cells} cells, {verdict}")
            for line in differences[:10]:
                print(f"       {line}")
            failed |= bool(differences)
    print("FAIL: a kit memory differs from the kit's layout or has a renamed copy" if failed else "PASS: every kit memory equals the kit's layout")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL: cannot run: {error}")
        sys.exit(1)
