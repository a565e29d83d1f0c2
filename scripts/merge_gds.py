"""Stream the final DEF to GDS with the kit's cell layouts merged in."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cells that may stay without layout (glob)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP AND READER
    # The technology's own LEF list is relative to wherever the DEF lies, so every LEF is given here by its full
    # path instead. Without them the signal vias would be lost with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.macro_resolution_mode = 2
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Reading into the same layout fills the empty cells that the DEF left by name.
    for path in args.gds:
        layout.read(path)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.parent_cells() == 0:
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                continue
            missing.append(cell.name)
    if missing:
        print(f"GDS cells without layout: {' '.join(sorted(missing))}", file=sys.stderr)
        return 1

    # OUTPUT
    # Cells that the kit's files bring but the design never places are dropped.
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.delete()
    layout.write(args.out)
    print(f"GDS {args.out}: top {top.name}, {layout.cells()} cells, dbu {layout.dbu}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
