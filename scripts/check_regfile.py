#!/usr/bin/env python3
"""Sample register file of the routed tile: worst read-path slack and share of the tile's cell area."""

import argparse
import json
import re
from collections import deque

from layout_files import DefError, fail, read_def, read_lef_macros, read_report

SKIPPED = re.compile(r"sg13g2_(fill|decap)_\d+$")


def read_paths(path):
    text, _ = read_report(path)
    figures = {}
    counts = None
    for line in text.splitlines():
        if not line.startswith("CHECK "):
            continue
        words = line.split()
        if words[1] == "registers":
            counts = dict(zip(words[2::2], (int(word) for word in words[3::2])))
        elif words[1] in ("read", "interpolate") and len(words) >= 4:
            if words[3] == "none":
                fail(f"{path}: no {words[1]} {words[2]} path")
            figures[(words[1], words[2])] = (float(words[3]), words[4], words[5])
    if counts is None:
        fail(f"{path}: the timing report is incomplete")
    missing = [f"{a} {b}" for a in ("read", "interpolate") for b in ("setup", "hold") if (a, b) not in figures]
    if missing:
        fail(f"{path}: no figure for {', '.join(missing)}")
    return counts, figures


def owned_cells(design, macros, prefix):
    """cells named after the file, and the cells whose whole fanout ends in those"""
    drivers = {}
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net] = None
                else:
                    loads.setdefault(net, []).append(None)
                continue
            direction = macros[design["components"][inst]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = inst
            elif direction == "INPUT":
                loads.setdefault(net, []).append(inst)

    inputs = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            direction = macros[design["components"][inst]["master"]]["pins"].get(pin)
            if direction == "INPUT":
                inputs.setdefault(inst, []).append(net)
            elif direction == "OUTPUT":
                outputs.setdefault(inst, []).append(net)

    def sequential(inst):
        pins = macros[design["components"][inst]["master"]]["pins"]
        return "CLK" in pins or "GATE" in pins

    owned = {name for name in design["components"] if name.startswith(prefix)}
    pending = deque(owned)
    while pending:
        inst = pending.popleft()
        for net in inputs.get(inst, []):
            driver = drivers.get(net)
            if driver is None or driver in owned or sequential(driver):
                continue
            if all(load in owned for out in outputs[driver] for load in loads.get(out, [])):
                owned.add(driver)
                pending.append(driver)
    return owned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--paths", required=True, help="log of the read-path timing")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="u_regfile.")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    counts, figures = read_paths(args.paths)
    try:
        macros = read_lef_macros(args.lef)
        design = read_def(args.def_file)
    except DefError as error:
        fail(str(error))
    for name, component in design["components"].items():
        if component["master"] not in macros:
            fail(f"no LEF gives the master {component['master']} of {name}")

    def area(inst):
        master = macros[design["components"][inst]["master"]]
        return master["width"] * master["height"]

    cells = [name for name, c in design["components"].items() if not SKIPPED.match(c["master"])]
    owned = owned_cells(design, macros, args.prefix)
    named = [name for name in owned if name.startswith(args.prefix)]
    if not named:
        fail(f"{args.def_file}: no cell is named {args.prefix}*")
    tile_area = sum(area(name) for name in cells)
    file_area = sum(area(name) for name in owned)
    share = 100.0 * file_area / tile_area

    read_setup = figures[("read", "setup")]
    print(f"register file: {counts.get('history', 0)} history registers, {counts.get('ports', 0)} port registers, "
          f"{counts.get('interpolators', 0)} interpolator registers")
    for (stage, kind), (slack, start, end) in sorted(figures.items()):
        print(f"register file: {stage} {kind} worst slack {slack:.3f} ns ({start} to {end})")
    print(f"register file: {len(named)} named and {len(owned) - len(named)} further cells, {file_area:.0f} um2 of "
          f"{tile_area:.0f} um2 in {len(cells)} tile cells, {share:.1f}%")

    with open(args.summary, "w") as out:
        json.dump({"def": args.def_file, "paths": args.paths,
                   "read_setup_slack_ns": read_setup[0],
                   "read_hold_slack_ns": figures[("read", "hold")][0],
                   "interpolate_setup_slack_ns": figures[("interpolate", "setup")][0],
                   "interpolate_hold_slack_ns": figures[("interpolate", "hold")][0],
                   "file_cells": len(owned), "file_um2": round(file_area, 1), "tile_cell_um2": round(tile_area, 1),
                   "share_pct": round(share, 2)}, out, indent=1)

    negative = [f"{stage} {kind}" for (stage, kind), (slack, _, _) in figures.items() if slack < 0]
    if negative:
        fail(f"register file paths with negative slack: {', '.join(negative)}")


if __name__ == "__main__":
    main()
