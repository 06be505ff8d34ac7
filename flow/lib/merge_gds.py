import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, with each cell's own layout merged in.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds_file", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, type=Path, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--cells", type=Path, action="append", default=[], help="GDS of the cells")
    parser.add_argument("--block", type=Path, action="append", default=[], help="GDS of a hardened block, with its own vias")
    parser.add_argument("--black-box", default="", help="cells that have no layout and stay empty (regular expression)")
    arguments = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the streamed
    # GDS would lose its vias without a warning. Every LEF is given here with
    # its full path instead.
    technology = db.Technology()
    technology.load(str(arguments.tech))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(lef.resolve()) for lef in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    # ROUTED DESIGN
    layout = db.Layout()
    layout.read(str(arguments.def_file), options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"error: {arguments.def_file} has no cell {arguments.top}")
        return 1
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # CELL LAYOUTS
    for gds in arguments.cells:
        layout.read(str(gds))

    # A block's GDS brings its own vias, whose names can equal the top's with
    # other shapes, so they are renamed. Its row cells and macros replace the
    # same cells read above, and it replaces the block's empty cell.
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in arguments.block:
        block = db.Layout()
        block.read(str(gds))
        block_top = block.top_cell().name
        for cell in block.each_cell():
            if cell.name.startswith("VIA_"):
                cell.name = f"{block_top}_{cell.name}"
        renamed = arguments.gds_file.with_name(f"{block_top}.renamed.gds")
        block.write(str(renamed))
        layout.read(str(renamed), overwrite)
        renamed.unlink()

    # Only the cells that the design uses are kept.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    errors = 0
    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    for cell in merged.each_cell():
        if not cell.is_empty():
            continue
        if black_box and black_box.fullmatch(cell.name):
            print(f"note: {cell.name} has no layout and stays a black box")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0:
        print("error: the design has no vias")
        errors += 1

    merged.write(str(arguments.gds_file))
    print(f"wrote {arguments.gds_file}: {merged.cells()} cells, {vias} of them vias, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
