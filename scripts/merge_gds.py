#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, taking each cell's layout from the given GDS files."""
import argparse
import os
import re
import sys

import klayout.db as db


def same_drawing(layout, first, second):
    if first.bbox() != second.bbox():
        return False
    for layer in layout.layer_indexes():
        ours = db.Region(first.begin_shapes_rec(layer))
        theirs = db.Region(second.begin_shapes_rec(layer))
        if not (ours ^ theirs).is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology's LEF paths count from the DEF's folder, so every LEF is named here, absolute.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False

    sources = []
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        sources.append(source)
    config.macro_layouts = sources
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"merge_gds: expected one top cell, found {[cell.name for cell in top]}")

    # Blocks bring their own copies of the standard cells and vias, which the reader renames NAME$N.
    # Each copy that is drawn exactly as NAME gives its instances to NAME; one that differs stops the merge.
    for cell in list(layout.each_cell()):
        base = re.sub(r"\$\d+$", "", cell.name)
        if base == cell.name or layout.cell(base) is None:
            continue
        original = layout.cell(base)
        if not same_drawing(layout, cell, original):
            sys.exit(f"merge_gds: {cell.name} is not drawn as {base}")
        for parent_index in list(cell.each_parent_cell()):
            parent = layout.cell(parent_index)
            copies = [inst for inst in parent.each_inst() if inst.cell_index == cell.cell_index()]
            for inst in copies:
                array = inst.cell_inst.dup()
                array.cell_index = original.cell_index()
                parent.insert(array, inst.prop_id)
        layout.delete_cell(cell.cell_index())

    # A cell that is placed and has no shapes, fill and taps included, is a missing layout.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top[0].cell_index() or cell.is_empty() is False:
            continue
        if allowed and allowed.fullmatch(cell.name):
            continue
        empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    layout.write(args.out)
    print(f"merge_gds: {args.out}, top {top[0].name}, {len(list(layout.each_cell()))} cells")


if __name__ == "__main__":
    main()
