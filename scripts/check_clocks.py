#!/usr/bin/env python3
"""Clock insertion delay and skew at the register clock pins, from the clock report runs."""

import argparse
import json
import re

from layout_files import fail, read_report

LINE = re.compile(r"^CHECK clock (\S+) (registers|macros) (\d+) mean (\S+) first (\S+) last (\S+) spread (\S+) "
                  r"early (\S+) late (\S+)$")


def read_run(path, view, allowed):
    text, loaded = read_report(path, allowed)
    missing = re.findall(r"^CHECK clock (\S+) no arrival at (\S+)", text, re.M)
    if missing:
        fail(f"{path}: {len(missing)} clock pins have no arrival, the first {missing[0][1]}")
    rows = []
    for line in text.splitlines():
        match = LINE.match(line)
        if match:
            values = [float(value) for value in match.groups()[3:]]
            rows.append(dict(view=view, **loaded,
                             clock=match.group(1), sinks=match.group(2), count=int(match.group(3)),
                             **dict(zip(("mean", "first", "last", "spread", "early", "late"), values))))
    if not any(row["sinks"] == "registers" for row in rows):
        fail(f"{path}: no clock reaches a register")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="VIEW=LOG")
    parser.add_argument("--allow-warning", action="append", default=[], metavar="ID",
                        help="a warning that may come up while the constraints are read")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    rows = []
    for run in args.runs:
        if "=" not in run:
            fail(f"'{run}' names no view")
        view, path = run.split("=", 1)
        rows += read_run(path, view, args.allow_warning)

    print(f"{'view':6} {'mode':5} {'corner':7} {'clock':8} {'sinks':9} {'count':>6} {'mean':>7} {'first':>7} "
          f"{'last':>7} {'skew':>7} {'derated':>8}")
    for row in rows:
        print(f"{row['view']:6} {row['mode']:5} {row['corner']:7} {row['clock']:8} {row['sinks']:9} "
              f"{row['count']:6d} {row['mean']:7.3f} {row['first']:7.3f} {row['last']:7.3f} {row['spread']:7.3f} "
              f"{row['late'] - row['early']:8.3f}")
    with open(args.summary, "w") as out:
        json.dump(rows, out, indent=1)


if __name__ == "__main__":
    main()
