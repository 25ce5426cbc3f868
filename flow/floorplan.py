#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SCAN_FLOP = "sg13g2_sdfrbpq_1"
SCAN_FLOP_BOTH_OUTPUTS = "sg13g2_sdfrbp_1"
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbpq?_\d$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "genvar"}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_modules(netlist):
    with open(netlist) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        instances = []
        for statement in match.group(2).split(";")[1:]:
            words = statement.split()
            if len(words) < 2 or words[0] in KEYWORDS:
                continue
            uses_inverted = re.search(r"\.Q_N\s*\(\s*[^)\s]", statement) is not None
            instances.append((words[0], uses_inverted))
        modules[match.group(1)] = instances
    return modules


def count(module, modules, sizes, blocks, totals):
    for master, uses_inverted in modules[module]:
        if master in modules and master not in blocks:
            count(master, modules, sizes, blocks, totals)
            continue
        if master not in sizes:
            sys.exit(f"floorplan.py: no LEF size for {master}")
        width, height = sizes[master]
        if master in blocks or width * height > 1000.0:
            totals["macros"].append(master)
            totals["macro_area"] += width * height
            continue
        totals["cells"] += 1
        totals["cell_area"] += width * height
        if PLAIN_FLOP.match(master):
            scan = SCAN_FLOP_BOTH_OUTPUTS if uses_inverted else SCAN_FLOP
            totals["flops"] += 1
            totals["scan_area"] += sizes[scan][0] * sizes[scan][1]
        else:
            totals["scan_area"] += width * height


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--growth", type=float, default=0.175)
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"floorplan.py: {args.top} is not in {args.netlist}")
    totals = {"cells": 0, "flops": 0, "cell_area": 0.0, "scan_area": 0.0,
              "macros": [], "macro_area": 0.0}
    count(args.top, modules, sizes, set(args.block), totals)

    # cells grow by the clock tree and repair after placement
    final_cells = totals["scan_area"] * (1.0 + args.growth)
    core_area = (final_cells + totals["macro_area"]) / args.utilization
    margin_x = snap(args.margin, SITE_WIDTH)
    margin_y = snap(args.margin, ROW_HEIGHT)

    if args.level == "tile":
        side = math.sqrt(core_area)
        core_width = snap(side, SITE_WIDTH)
        core_height = snap(side, ROW_HEIGHT)
    else:
        # the die is landscape 2:1
        edges = 2 * margin_y + margin_x
        die_width = edges + math.sqrt(edges ** 2 - 8 * margin_x * margin_y + 2 * core_area)
        core_width = snap(die_width - 2 * margin_x, 2 * SITE_WIDTH)
        core_height = snap(die_width / 2 - 2 * margin_y, ROW_HEIGHT)

    die_width = round(core_width + 2 * margin_x, 4)
    die_height = round(core_height + 2 * margin_y, 4)
    planned = (final_cells + totals["macro_area"]) / (core_width * core_height)
    placed = (totals["scan_area"] + totals["macro_area"]) / (core_width * core_height)

    report = [
        f"{args.top}: {totals['cells']} cells, {totals['flops']} flops, "
        f"{len(totals['macros'])} macros",
        f"cell area {totals['cell_area']:.0f} um2, {totals['scan_area']:.0f} um2 with scan flops, "
        f"{final_cells:.0f} um2 with {args.growth:.1%} growth",
        f"macro area {totals['macro_area']:.0f} um2",
        f"core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um",
        f"utilization {placed:.1%} after the scan swap, {planned:.1%} planned at the end",
    ]
    print("\n".join(report))
    with open(args.out, "w") as out:
        out.write("".join(f"# {line}\n" for line in report))
        out.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        out.write(f"export CORE_AREA = {margin_x} {margin_y} "
                  f"{round(margin_x + core_width, 4)} {round(margin_y + core_height, 4)}\n")
        out.write(f"export PLANNED_UTILIZATION = {planned:.4f}\n")
        out.write(f"export SCAN_UTILIZATION = {placed:.4f}\n")


if __name__ == "__main__":
    main()
