#!/usr/bin/env python3
################################################################################
# stream.py : GDS of a routed DEF with the cells' layouts
################################################################################

import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def arguments():
    parser = argparse.ArgumentParser(description="GDS of a routed DEF with the cells' layouts")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    args = arguments()

    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by the given ones, or the vias would be lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: the DEF has no cell {args.top}")

    # Cells
    # The LEF view of every cell is dropped, so a cell that no file holds is
    # left empty, and only the names that --allow-empty matches may be.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, replace)

    for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(other.cell_index(), -1)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
    missing = [name for name in empty if allowed is None or not allowed.fullmatch(name)]
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # Pins
    # Pin shapes are drawn on the metal's own datatype too, so that wires of
    # the level above meet metal at the pin.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1

    # No timestamps, so the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"stream: {args.out}, {sum(1 for _ in layout.each_cell())} cells, "
          f"{len(empty)} without layout, {copied} pin shapes drawn")


if __name__ == "__main__":
    main()
