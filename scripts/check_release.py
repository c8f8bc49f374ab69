#!/usr/bin/env python3
"""Released macros in the netlists"""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

LEVELS = ("kvb_slice", "kvb_centre", "kvb_top")
PARTITIONS = {"kvb_slice": 8, "kvb_centre": 1}
WITHDRAWN = {"fakeram7_64x256"}
MEMORY = re.compile(r"fake(ram|regfile)\w*")
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL|SRAM)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "specify", "function"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
                      r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(", re.M)


def released_macros():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
    shapes = {path.stem for path in lef_dir.glob("*.lef") if MEMORY.fullmatch(path.stem)}
    if not shapes:
        sys.exit(f"release: no macro LEF found in {lef_dir}")
    return shapes - WITHDRAWN


def instances(path):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = set(re.findall(r"\bmodule\s+\\?([\w$]+)", text))
    if not modules:
        raise ValueError("no module")
    cells = collections.Counter()
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell not in KEYWORDS and cell not in modules:
            cells[cell] += 1
    if not cells:
        raise ValueError("no instance")
    return cells


def netlists(build):
    found = {}
    for level in LEVELS:
        files = sorted((build / level).glob("*.v"))
        if not files:
            sys.exit(f"release: FAIL, no netlist under {build / level}")
        found[level] = files
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build", help="build folder with one folder per level")
    parser.add_argument("--netlist", action="append", default=[], help="check these files instead")
    args = parser.parse_args()

    # Read the current release
    released = released_macros()
    print(f"release: {len(released)} macro shapes in the current release, "
          f"{', '.join(sorted(WITHDRAWN))} withdrawn")

    if args.netlist:
        groups = {"given": [Path(name) for name in args.netlist]}
    else:
        groups = netlists(Path(args.build))

    # Check every netlist
    faults = []
    last_counts = {}
    for level, files in groups.items():
        for path in files:
            try:
                cells = instances(path)
            except (OSError, ValueError) as error:
                faults.append(f"{path}: cannot be read ({error})")
                continue
            shapes = {cell: count for cell, count in cells.items() if not STANDARD_CELL.fullmatch(cell)}
            for cell in sorted(shapes):
                if cell in WITHDRAWN:
                    faults.append(f"{path}: {shapes[cell]} x {cell}, withdrawn from the release")
                elif cell not in released and cell not in PARTITIONS:
                    faults.append(f"{path}: {shapes[cell]} x {cell}, not a macro of the current release")
            if level == "kvb_top":
                for partition, planned in PARTITIONS.items():
                    if shapes.get(partition, 0) != planned:
                        faults.append(f"{path}: {shapes.get(partition, 0)} x {partition}, not {planned}")
            listed = ", ".join(f"{count} x {cell}" for cell, count in sorted(shapes.items())) or "no macros"
            print(f"release: {path}: {listed}")
            last_counts[level] = shapes

    # Count the shapes of the whole design, each partition's macros once per placed instance
    if all(level in last_counts for level in LEVELS):
        total = collections.Counter()
        placed = []
        for partition in PARTITIONS:
            copies = last_counts["kvb_top"].get(partition, 0)
            placed.append(f"{copies} x {partition}")
            for cell, count in last_counts[partition].items():
                total[cell] += count * copies
        for cell, count in last_counts["kvb_top"].items():
            if cell not in PARTITIONS:
                total[cell] += count
        print(f"release: shapes of the whole design ({', '.join(placed)})")
        for cell, count in sorted(total.items()):
            print(f"release:   {cell:24s} {count:4d}")

    # Report
    for fault in faults:
        print(f"release: {fault}")
    if faults:
        print(f"release: FAIL, {len(faults)} faults")
        return 1
    print("release: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
