#!/usr/bin/env python3
"""Utilization of a final layout: placed standard cells, macros and tiles over the core area."""

import argparse
import json
import re

from layout_files import DefError, fail, read_def, read_lef_macros

FILL = re.compile(r"sg13g2_fill_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--band", type=float, required=True, help="allowed distance from the target, in points")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef_macros(args.lef)
        design = read_def(args.def_file)
    except DefError as error:
        fail(str(error))

    if not design["rows"]:
        fail(f"{args.def_file}: no rows, so no core area")
    units = design["units"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        size = macros.get("SITE " + site)
        if not size:
            fail(f"no LEF gives the site {site}")
        width = max(count_x * step_x, size["width"] * units) if count_y == 1 else size["width"] * units
        height = max(count_y * step_y, size["height"] * units) if count_x == 1 else size["height"] * units
        boxes.append((x, y, x + width, y + height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    area = {"cells": 0.0, "decap": 0.0, "fill": 0.0, "macros": 0.0}
    count = {"cells": 0, "fill": 0, "macros": 0}
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if not master:
            fail(f"no LEF gives the master {component['master']} of {name}")
        if component["placed"] is None:
            fail(f"{name} is not placed")
        size = master["width"] * master["height"]
        if FILL.match(component["master"]):
            area["fill"] += size
            count["fill"] += 1
        elif master["class"].startswith("BLOCK"):
            area["macros"] += size
            count["macros"] += 1
        elif master["class"].startswith("CORE"):
            area["cells"] += size
            count["cells"] += 1
            if "decap" in component["master"]:
                area["decap"] += size
        else:
            fail(f"{name}: master {component['master']} has class {master['class']}")

    utilization = 100.0 * (area["cells"] + area["macros"]) / core_area
    print(f"{design['name']}: core {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um "
          f"= {core_area:.0f} um2")
    print(f"{design['name']}: {count['cells']} cells {area['cells']:.0f} um2 (decap {area['decap']:.0f}), "
          f"{count['macros']} macros {area['macros']:.0f} um2, {count['fill']} fill {area['fill']:.0f} um2 left out")
    print(f"{design['name']}: utilization {utilization:.1f}% (target {args.target:.0f}% within "
          f"{args.band:.0f} points)")

    with open(args.summary, "w") as out:
        json.dump({"design": design["name"], "def": args.def_file, "core_um2": round(core_area, 1),
                   "cell_um2": round(area["cells"], 1), "decap_um2": round(area["decap"], 1),
                   "macro_um2": round(area["macros"], 1), "fill_um2": round(area["fill"], 1),
                   "utilization_pct": round(utilization, 2)}, out, indent=1)

    if abs(utilization - args.target) > args.band:
        fail(f"utilization {utilization:.1f}% of {design['name']} is off the {args.target:.0f}% target")


if __name__ == "__main__":
    main()
