#!/usr/bin/env python3
"""Setup and hold of the flat timing runs, one log for each mode and corner."""

import argparse
import json
import re

from layout_files import fail, read_report

PATTERNS = {
    "setup_wns": r"^worst slack max (\S+)",
    "setup_tns": r"^tns max (\S+)",
    "hold_wns": r"^worst slack min (\S+)",
    "hold_tns": r"^tns min (\S+)",
    "unannotated": r"^CHECK unannotated (\d+) loaded",
    "loaded": r"^CHECK unannotated \d+ loaded (\d+)",
}


def read_run(path):
    text, figures = read_report(path)
    for key, pattern in PATTERNS.items():
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            fail(f"{path}: {len(found)} lines for {key}")
        try:
            figures[key] = float(found[0])
        except ValueError:
            fail(f"{path}: {key} is '{found[0]}'")
    figures["across"] = {}
    for side, kind, slack, start, end in re.findall(r"^CHECK across (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        figures["across"][f"{side}_{kind}"] = (float(slack), start, end)
    if re.search(r"^CHECK across \S+ \S+ none$", text, re.M):
        fail(f"{path}: no path crosses a block boundary")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    runs = [read_run(path) for path in args.logs]
    problems = []
    print(f"{'mode':6} {'corner':8} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} "
          f"{'drivers without parasitics':>27}")
    for run in runs:
        print(f"{run['mode']:6} {run['corner']:8} {run['setup_wns']:10.3f} {run['setup_tns']:10.3f} "
              f"{run['hold_wns']:10.3f} {run['hold_tns']:10.3f} {run['unannotated']:8.0f}, "
              f"{run['loaded']:.0f} with a load")
        where = f"{run['design']} {run['mode']} {run['corner']}"
        for name in ("into_setup", "into_hold", "out_setup", "out_hold"):
            if name in run["across"]:
                slack, start, end = run["across"][name]
                side, kind = name.split("_")
                label = f"{kind} {'into' if side == 'into' else 'out of'} the blocks"
                print(f"{'':16}{label:27}{slack:7.3f}  {start} to {end}")
        if run["loaded"]:
            problems.append(f"{where}: {run['loaded']:.0f} drivers of loaded nets without parasitics")
        for kind in ("setup", "hold"):
            if run[f"{kind}_wns"] < 0:
                problems.append(f"{where}: {kind} WNS {run[kind + '_wns']:.3f} ns, TNS {run[kind + '_tns']:.3f} ns")

    with open(args.summary, "w") as out:
        json.dump(runs, out, indent=1)
    if problems:
        fail("; ".join(problems))


if __name__ == "__main__":
    main()
