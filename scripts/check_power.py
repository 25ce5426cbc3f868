#!/usr/bin/env python3
"""Idle-power ratio: standard-cell power in the idle run over that of the sustained workload."""

import argparse
import json
import re

from layout_files import fail, read_report

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_run(path, coverage):
    text, loaded = read_report(path)
    drivers = re.search(r"^CHECK drivers (\d+) of (\d+)", text, re.M)
    nets = re.search(r"^CHECK activity nets (\d+) missing (\d+)", text, re.M)
    if not drivers or not nets:
        fail(f"{path}: the power run is incomplete")
    power = {}
    for group in GROUPS:
        found = re.findall(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if len(found) != 1:
            fail(f"{path}: {len(found)} lines for the group {group}")
        try:
            power[group] = [float(value) for value in found[0]]
        except ValueError:
            fail(f"{path}: cannot read the group {group}")
    annotated, total = int(drivers.group(1)), int(drivers.group(2))
    share = 100.0 * annotated / total if total else 0.0
    if share < coverage:
        fail(f"{path}: activity from the simulation on {annotated} of {total} driving pins ({share:.1f}%)")
    cells = sum(power[group][3] for group in ("Sequential", "Combinational", "Clock"))
    return {"design": loaded["design"], "corner": loaded["corner"], "cell_w": cells, "macro_w": power["Macro"][3],
            "total_w": power["Total"][3], "leakage_w": sum(power[g][2] for g in ("Sequential", "Combinational",
                                                                                   "Clock")),
            "annotated_pct": round(share, 2), "missing_nets": int(nets.group(2))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--coverage", type=float, default=95.0, help="least share of driving pins with activity")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    idle = read_run(args.idle, args.coverage)
    workload = read_run(args.workload, args.coverage)
    if workload["cell_w"] <= 0:
        fail("the workload shows no standard-cell power")
    ratio = 100.0 * idle["cell_w"] / workload["cell_w"]

    for name, run in (("idle", idle), ("workload", workload)):
        print(f"{name:8}: standard cells {run['cell_w'] * 1e3:.4f} mW (leakage {run['leakage_w'] * 1e3:.4f}), "
              f"macros {run['macro_w'] * 1e3:.4f} mW, {run['annotated_pct']:.1f}% of drivers from the simulation, "
              f"{run['design']} at {run['corner']}")
    print(f"idle power ratio {ratio:.2f}% (limit {args.limit:.0f}%), an estimate: activity from a simulation of the "
          f"netlist without delays, so glitches are left out, and power at the {workload['corner']} corner with "
          f"extracted parasitics")

    with open(args.summary, "w") as out:
        json.dump({"idle": idle, "workload": workload, "idle_power_ratio_pct": round(ratio, 3)}, out, indent=1)
    if ratio > args.limit:
        fail(f"idle power ratio {ratio:.2f}% is over {args.limit:.0f}%")


if __name__ == "__main__":
    main()
