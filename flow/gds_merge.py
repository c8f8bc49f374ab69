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


def block_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
                size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def place_blocks(layout, top, def_file, sizes):
    """Set each mirrored or rotated block instance to its DEF placement.

    The DEF reader puts such an instance at its DEF location without the
    offset that the flip needs, which left the mirrored slices of the top
    one slice height below their places."""
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    placed = {}
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master in sizes:
            placed[(master, int(x), int(y))] = orient
    scale = 1.0 / (units * layout.dbu)
    moves = {
        "N": lambda w, h: db.Trans(db.Trans.R0, db.Vector(0, 0)),
        "FS": lambda w, h: db.Trans(db.Trans.M0, db.Vector(0, h)),
        "FN": lambda w, h: db.Trans(db.Trans.M90, db.Vector(w, 0)),
        "S": lambda w, h: db.Trans(db.Trans.R180, db.Vector(w, h)),
    }
    fixed = 0
    for instance in list(top.each_inst()):
        master = instance.cell.name
        if master not in sizes or (instance.trans.rot == 0 and not instance.trans.is_mirror()):
            continue
        width = round(sizes[master][0] / layout.dbu)
        height = round(sizes[master][1] / layout.dbu)
        key = None
        for (name, x, y), orient in placed.items():
            x0, y0 = round(x * scale), round(y * scale)
            if name == master and instance.trans.disp.x in (x0, x0 + width) and instance.trans.disp.y in (y0, y0 + height):
                key = (name, x, y)
        if key is None:
            print(f"gds: FAIL, no DEF placement for an instance of {master} at {instance.trans}")
            return False
        orient = placed[key]
        if orient not in moves:
            print(f"gds: FAIL, orientation {orient} of {master} is not handled")
            return False
        move = moves[orient](width, height)
        wanted = db.Trans(db.Vector(round(key[1] * scale), round(key[2] * scale))) * move
        if instance.trans != wanted:
            instance.trans = wanted
            fixed += 1
    print(f"gds: {fixed} block instances set to their DEF orientation")
    return True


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

    if not place_blocks(layout, top, args.def_file, block_sizes(args.lef[1:])):
        return 1

    # Write no date, so that an unchanged layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
