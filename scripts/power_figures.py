#!/usr/bin/env python3
"""Power, rail currents and static drop of both levels at the typical corner, for the chip's grid."""

import argparse
import json
import os
import re

from layout_files import fail, read_report

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUPPLY_V = 1.2
RAIL_PCT = 3.0
SHARE_PCT = {"mbf_tile": 1.0, "mbf_top": 2.0}
RAILS = ("VDD", "VSS")


def item_text(check, name):
    for item in check.get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    return None


def read_signoff(path, level):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if report.get("name") != level:
        fail(f"{path}: a report of {report.get('name')}, not of {level}")
    checks = report.get("checks", {})

    power = checks.get("power", {})
    figure = power.get("figures", {}).get("power_mw", {}).get("value")
    total = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item_text(power, "total") or "")
    if figure is None or not total:
        fail(f"{path}: no power figure")
    run, mode, corner = total.groups()
    if not corner.startswith("typ"):
        fail(f"{path}: power was read at {corner}, not at the typical corner")

    drops = {}
    for rail in RAILS:
        drop = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item_text(checks.get("ir", {}),
                                                                             f"drop/{rail}") or "")
        if not drop:
            fail(f"{path}: no static drop on {rail}")
        percent, limit, millivolts = (float(value) for value in drop.groups())
        if limit != SHARE_PCT[level]:
            fail(f"{path}: the drop limit of {limit}% on {rail} is not the specification's share of "
                 f"{SHARE_PCT[level]}%")
        drops[rail] = (percent, millivolts)

    groups = [power.get("figures", {}).get(f"{group}_power_mw", {}).get("value")
              for group in ("clock", "sequential", "combinational", "macro")]
    if None in groups:
        fail(f"{path}: no power by group")

    return {"path": os.path.relpath(os.path.dirname(path), ROOT), "verdict": report.get("verdict", "none"),
            "power_mw": figure, "cells_mw": sum(groups[:3]), "macros_mw": groups[3], "run": run, "mode": mode,
            "corner": corner, "drops": drops, "notes": power.get("notes", [])}


def read_check_power(folder):
    path = os.path.join(folder, "summary.json")
    try:
        with open(path) as source:
            summary = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")

    runs = {}
    for name in ("workload", "idle"):
        run = summary.get(name)
        if not run or any(key not in run for key in ("cell_w", "macro_w", "total_w", "corner", "design")):
            fail(f"{path}: no {name} figures")
        if run["corner"] != "typ":
            fail(f"{path}: the {name} run was read at {run['corner']}, not at the typical corner")

        log = os.path.join(folder, f"power-{name}.log")
        text, loaded = read_report(log)
        total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if not total or abs(float(total.group(1)) - run["total_w"]) > 1e-6 * max(run["total_w"], 1e-9):
            fail(f"{log}: its total differs from {path}")
        netlists = re.findall(r"^read (\S+\.v) ", text, re.M)
        tile_views = re.findall(r"^read (\S+/mbf_tile_\w+\.lib) ", text, re.M)
        if not netlists:
            fail(f"{log}: no netlist was read")
        if len(netlists) > 1:
            view = "flat"
        elif tile_views:
            view = "views"
        else:
            fail(f"{log}: neither the tile's netlist nor its views were read")
        runs[name] = dict(run, view=view, design=loaded["design"])
    return {"path": os.path.relpath(folder, ROOT), "runs": runs}


def current_ma(power_mw):
    return power_mw / SUPPLY_V


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default=os.path.join(ROOT, "build/signoff_flow/mbf_tile/report.json"),
                        help="the tile's sign-off report")
    parser.add_argument("--top", default=os.path.join(ROOT, "build/signoff_flow/mbf_top/report.json"),
                        help="the top's sign-off report")
    parser.add_argument("--power", default=os.path.join(ROOT, "build/checks/power"),
                        help="the folder of the project's power check")
    args = parser.parse_args()

    signoff = {"mbf_tile": read_signoff(args.tile, "mbf_tile"), "mbf_top": read_signoff(args.top, "mbf_top")}
    check = read_check_power(args.power)

    # power and currents
    print(f"Power at the typical corner, with the current on each rail at {SUPPLY_V} V")
    print()
    header = f"{'level':9}{'run':10}{'power (mW)':>12}{'VDD (mA)':>10}{'VSS (mA)':>10}  source"
    print(header)
    print("-" * len(header))
    for level in ("mbf_tile", "mbf_top"):
        figures = signoff[level]
        milliamps = current_ma(figures["power_mw"])
        print(f"{level:9}{'workload':10}{figures['power_mw']:12.3f}{milliamps:10.3f}{milliamps:10.3f}  "
              f"sign-off {figures['path']} ({figures['verdict']}), {figures['run']} in {figures['mode']}, "
              f"standard cells {figures['cells_mw']:.3f} mW and macros {figures['macros_mw']:.3f} mW")
        if level == "mbf_tile":
            print(f"{level:9}{'idle':10}{'none':>12}{'':10}{'':10}  the project's idle run exists only for the "
                  f"top with its tiles")
    for name in ("workload", "idle"):
        run = check["runs"][name]
        power_mw = run["total_w"] * 1e3
        milliamps = current_ma(power_mw)
        print(f"{run['design']:9}{name:10}{power_mw:12.3f}{milliamps:10.3f}{milliamps:10.3f}  "
              f"check-power {check['path']}, standard cells {run['cell_w'] * 1e3:.3f} mW and memories "
              f"{run['macro_w'] * 1e3:.3f} mW")
    print()

    top_notes = [note for note in signoff["mbf_top"]["notes"] if "mbf_tile counts with" in note]
    if top_notes:
        print(f"The top's sign-off figure holds its four tiles among the macros: {top_notes[0]}.")
    else:
        print("The top's sign-off figure does not say how its tiles are counted.")
    views = {run["view"] for run in check["runs"].values()}
    if views == {"flat"}:
        print("The check-power figures are flat: the top with the tile's netlist in all four places, so they give "
              "no split between the levels.")
    else:
        print("The check-power figures are the top's own, with the tiles by their timing views.")
    print("VSS returns the whole current of VDD, because the block has one supply pair.")
    print()

    # static drop against each level's share of the rail
    print(f"Static drop of {RAIL_PCT:.0f}% per rail ({RAIL_PCT * SUPPLY_V * 10:.0f} mV at {SUPPLY_V} V), "
          f"shared tile {SHARE_PCT['mbf_tile']:.0f}% and top {SHARE_PCT['mbf_top']:.0f}%")
    print()
    header = f"{'level':10}{'rail':6}{'drop (%)':>10}{'drop (mV)':>11}{'limit (%)':>11}{'of limit':>10}{'of 3%':>8}"
    print(header)
    print("-" * len(header))
    for rail in RAILS:
        sums = [0.0, 0.0]
        for level in ("mbf_tile", "mbf_top"):
            percent, millivolts = signoff[level]["drops"][rail]
            sums = [sums[0] + percent, sums[1] + millivolts]
            print(f"{level:10}{rail:6}{percent:10.4f}{millivolts:11.3f}{SHARE_PCT[level]:11.0f}"
                  f"{100 * percent / SHARE_PCT[level]:9.1f}%{100 * percent / RAIL_PCT:7.1f}%")
        print(f"{'both':10}{rail:6}{sums[0]:10.4f}{sums[1]:11.3f}{RAIL_PCT:11.0f}{'':10}"
              f"{100 * sums[0] / RAIL_PCT:7.1f}%")
    print()
    print("Each level's drop is its sign-off figure, static and with ideal supplies at its own pins. A tile cell sees "
          "the sum of both.")


if __name__ == "__main__":
    main()
