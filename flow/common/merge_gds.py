#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and blocks."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--blocks", nargs="*", default=[], help="layouts of hardened blocks, with their own cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--pin-datatype", type=int, required=True, help="datatype of the DEF's pins")
    parser.add_argument("--drawn-datatype", type=int, default=0, help="datatype of drawn metal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology names its LEF files relative to the DEF's folder, so a
    # DEF read from elsewhere would lose its vias. Absolute paths avoid that.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}")

    # Cell abstracts from the LEF give way to the real layouts. Vias and the
    # top cell stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"read {path}")

    # A block's layout holds the kit's cells too. Its copies overwrite those
    # read above rather than add a second set of shapes to them.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.blocks:
        layout.read(path, block_options)
        print(f"read {path}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"empty cell {cell.name} (allowed)")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1

    # The DEF's pins land on the pin datatype alone. The same shapes go on the
    # drawn metal too, so that the wires of the level above meet metal there.
    copied = 0
    for info in list(merged.layer_infos()):
        if info.datatype != args.pin_datatype:
            continue
        source = merged.layer(info)
        target = merged.layer(db.LayerInfo(info.layer, args.drawn_datatype))
        shapes = merged_top.shapes(source)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                merged_top.shapes(target).insert(shape)
                copied += 1
    print(f"copied {copied} pin shapes from datatype {args.pin_datatype} to {args.drawn_datatype}")

    if errors:
        print(f"{errors} errors; no GDS written")
        return 1
    # No dates in the header, so that the same DEF always gives the same bytes
    # and a sign-off report that names this file stays valid after a rebuild.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
