#!/usr/bin/env python3
# ----------------------------------------------------------------
# merge_gds.py
# Streams the final DEF and merges the cell layouts
# ----------------------------------------------------------------

import argparse
import fnmatch
import glob
import os
import sys

import klayout.db as pya


def lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", default="fake*",
                        help="cells without a layout, kept as empty black boxes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map of the platform, LEF files by full path. The .lyt names
    # its LEF relative to the DEF's folder, which loses the vias.
    technology = pya.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in lines(os.path.join(args.lib_dir, "lef.txt"))]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = pya.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cells keep only their name from the LEF, and their layout comes from
    # the kit's GDS. Vias made by the DEF reader stay as they are.
    library_cells = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            library_cells.add(cell.name)
            cell.clear()
    for gds in sorted(glob.glob(os.path.join(args.platform, "gds", "*.gds"))):
        layout.read(gds)

    empty = []
    for name in sorted(library_cells):
        cell = layout.cell(name)
        if cell.is_empty() and not fnmatch.fnmatchcase(name, args.black_box):
            empty.append(name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")

    # Only the design's own hierarchy is written, without the unused kit cells.
    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)
    result.write(args.out)
    black_boxes = sorted(name for name in library_cells if fnmatch.fnmatchcase(name, args.black_box))
    print(f"merge_gds: {args.out} with {len(library_cells) - len(black_boxes)} cells "
          f"and black boxes {' '.join(black_boxes)}")


if __name__ == "__main__":
    main()
