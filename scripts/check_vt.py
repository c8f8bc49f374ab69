#!/usr/bin/env python3
# Threshold flavour share

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|\"[^\"]*\"|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "logic"}


def fail(message):
    print(f"check-vt: FAIL {message}")
    sys.exit(1)


def read_modules(path):
    text = path.read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|^\s*`[^\n]*", " ", text, flags=re.S | re.M)
    modules = {}
    current = None
    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule":
            current = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "module":
            if len(statement) < 2:
                fail(f"{path}: module without a name")
            current = statement[1].lstrip("\\")
            modules[current] = Counter()
        elif current is not None and statement and statement[0] not in KEYWORDS:
            if len(statement) < 3:
                fail(f"{path}: cannot read the statement '{' '.join(statement[:6])}' in {current}")
            modules[current][statement[0].lstrip("\\")] += 1
        statement = []
    if not modules:
        fail(f"{path}: no module found")
    return modules


def count_cells(modules, top, blocks):
    cells = Counter()
    excluded = Counter()
    unknown = Counter()

    def visit(name, weight):
        for master, count in modules[name].items():
            if master in modules:
                visit(master, weight * count)
            elif CELL.search(master):
                if PHYSICAL.match(master):
                    excluded[master] += weight * count
                else:
                    cells[CELL.search(master).group(1)] += weight * count
            elif MACRO.match(master) or master in blocks:
                excluded[master] += weight * count
            else:
                unknown[master] += weight * count

    visit(top, 1)
    return cells, excluded, unknown


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold flavour in a mapped netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--block", action="append", default=["kvb_slice", "kvb_centre"],
                        help="hardened block to leave out when its netlist is not in the file")
    args = parser.parse_args()

    # Read the netlist
    if not args.netlist.is_file():
        fail(f"netlist {args.netlist} not found")
    print(f"check-vt: reading {args.netlist}")
    modules = read_modules(args.netlist)

    # Find the top
    if args.top:
        top = args.top
        if top not in modules:
            fail(f"module {top} is not in {args.netlist}")
    else:
        used = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"cannot tell the top among {sorted(tops)}; give --top")
        top = tops[0]

    # Count cells by flavour
    cells, excluded, unknown = count_cells(modules, top, set(args.block))
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        fail(f"{top}: cells of no known flavour: {listed}")
    total = sum(cells.values())
    if total == 0:
        fail(f"{top}: no standard cells found in {args.netlist}")
    for name, count in sorted(excluded.items()):
        print(f"check-vt: left out {count} x {name}")
    for flavour in FLAVOURS:
        share = 100.0 * cells[flavour] / total
        print(f"check-vt: {NAMES[flavour]:<5} {cells[flavour]:>8} cells {share:6.2f}%")

    # Judge the SLVT share
    slvt = 100.0 * cells["SL"] / total
    verdict = "PASS" if slvt <= args.limit else "FAIL"
    print(f"check-vt: {verdict} {top} SLVT {slvt:.2f}% of {total} cells (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
