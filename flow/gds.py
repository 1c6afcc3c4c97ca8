# GDS of a routed level

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
    parser.add_argument("--top", required=True)
    parser.add_argument("--abstract", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed DEF with the platform's layer map, macros left as empty cells
    print(f"gds: reading {args.def_file}", flush=True)
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Fill the empty cells from the cell and block layouts
    for path in args.gds:
        print(f"gds: reading {path}", flush=True)
        before = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(path, merge)
        after = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
        print(f"gds: {len(after - before)} cells from {path}", flush=True)

    # Stop on a used cell that has no layout, other than the named macros
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            if cell.name not in args.abstract:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells without layout, such as {sorted(missing)[:5]}")

    # Drop cells that the top doesn't use and write the top alone
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())
    layout.write(args.out)
    print(f"gds: {args.top} with {len(keep)} cells in {args.out}", flush=True)


if __name__ == "__main__":
    main()
