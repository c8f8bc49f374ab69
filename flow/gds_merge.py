"""GDS of a routed block from its DEF and the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map
    # The LEF paths are given in full, because the technology file's own
    # count from the DEF's folder and a wrong one drops the vias silently.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Replace each cell's abstract by its layout
    cells = macro_names(args.lef[1:])
    library = db.Layout()
    for path in args.gds:
        print(f"gds: reading cells from {path}")
        library.read(path)
    library_cells = {cell.name: cell for cell in library.each_cell()}
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    used = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in cells:
            continue
        cell.clear()
        if cell.name in library_cells:
            cell.copy_tree(library_cells[cell.name])
            used += 1
        elif not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        print(f"gds: FAIL, no layout for {len(missing)} cells: {' '.join(sorted(missing))}")
        return 1
    empty = [cell.name for cell in layout.each_cell() if cell.name in cells and cell.is_empty()]
    print(f"gds: {used} cells from their layouts, {len(empty)} left empty: {' '.join(sorted(empty))}")

    layout.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
