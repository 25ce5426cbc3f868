#!/usr/bin/env python3
"""Ends of a misses table (flow/report_misses.tcl) grouped by class, with each class's count and worst path."""

import argparse
import csv
import sys

# class, test on (startpoint, endpoint), in the order of the run records
CLASSES = (
    ("SRAM reads, banks", lambda s, e: ".u_bank" in s and "/A_DOUT" in s),
    ("SRAM reads, coefficient memory", lambda s, e: ".u_coef." in s and "/A_DOUT" in s),
    ("AXI ready outputs", lambda s, e: e in ("s_axi_awready", "s_axi_arready", "s_axi_wready")),
    ("square root, squared distances", lambda s, e: ".square_sum" in e),
    ("square root, root steps", lambda s, e: ".u_sqrt." in e),
    ("tile", lambda s, e: s.startswith("u_tile") or e.startswith("u_tile") or "." not in s + e),
    ("reset release", lambda s, e: e.endswith("/RESET_B") or e.endswith("/rst_n")),
    ("register phase", lambda s, e: e == "reg_phase"),
    ("compounding", lambda s, e: s.startswith("u_compound.") and e.startswith("u_compound.")),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="a *_misses.tsv file")
    parser.add_argument("--tile", action="store_true", help="the table is the tile's own, so every end is the tile's")
    args = parser.parse_args()
    try:
        with open(args.table) as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if not rows or set(rows[0]) != {"slack", "levels", "startpoint", "endpoint"}:
        sys.exit(f"FAIL: {args.table}: not a misses table")
    groups = {}
    for row in rows:
        try:
            slack = float(row["slack"])
            levels = int(row["levels"])
        except (TypeError, ValueError):
            sys.exit(f"FAIL: {args.table}: unparsed row {row}")
        start, end = row["startpoint"], row["endpoint"]
        name = "tile" if args.tile else next((label for label, test in CLASSES if test(start, end)), "others")
        groups.setdefault(name, []).append((slack, levels, start, end))
    order = [label for label, _ in CLASSES] + ["others"]
    print(f"{'class':32s} {'ends':>5s} {'missed':>6s} {'worst':>7s} {'levels':>6s}  worst path")
    for name in sorted(groups, key=order.index):
        ends = sorted(groups[name])
        slack, levels, start, end = ends[0]
        missed = sum(1 for item in ends if item[0] < 0)
        print(f"{name:32s} {len(ends):5d} {missed:6d} {slack:7.3f} {levels:6d}  {start} -> {end}")


if __name__ == "__main__":
    main()
