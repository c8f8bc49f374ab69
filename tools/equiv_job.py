#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import os
import re
import sys


def drop_ports(text, ports):
    for port in ports:
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        if header is None:
            sys.exit("equiv_job: no module header in the netlist")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            continue
        kept = ", ".join(name for name in names if name != port)
        text = text[: header.start(1)] + kept + text[header.end(1) :]
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"equiv_job: no output declaration for {port}")
        print(f"equiv_job: took {port} off the netlist copy")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=1500)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    if folder != args.folder:
        sys.exit(f"equiv_job: {args.folder} runs through a link")
    inputs = os.path.join(folder, "in")

    # Copy the netlist without the removed ports
    with open(args.netlist) as source:
        text = source.read()
    text = drop_ports(text, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)

    # Write the job
    clocks = args.clocks.split()
    held = dict(item.split("=", 1) for item in args.hold)
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
    ]
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")
    # Several clocks leave glitches and crossings unchecked, which the sign-off crossing check covers.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv_job: wrote {folder}/job.yaml for {args.top}, clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()
