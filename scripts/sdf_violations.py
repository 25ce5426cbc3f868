#!/usr/bin/env python3
"""Timing check violations of a bench run with the SDF, against the windows of the resets' falls.

A reset that falls shortly before a clock edge is seen by some registers before that edge and by others after it,
and the specification leaves the edges between the fall and the edge at which the reset acts free. A violation
whose reference edge lies in such a window is counted apart. Every other violation after the start-up reset fails.
"""

import argparse
import re
import sys

FALL = re.compile(r"^BENCH reset fall (rst_n|reg_rst_n) (\d+) acts (\d+)$")
COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the simulation's log, with the bench's reset lines")
    parser.add_argument("violations", help="the simulator's report of timing check violations")
    parser.add_argument("--from-ps", type=int, required=True, help="the end of the start-up reset")
    parser.add_argument("--latency-ps", type=int, required=True,
                        help="the longest clock insertion, by which an edge reaches a register after the pin")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
        rows = open(args.violations).read().splitlines()
    except OSError as error:
        fail(str(error))

    windows = []
    for line in lines:
        match = FALL.match(line)
        if match:
            port, fall, acts = match.group(1), int(match.group(2)), int(match.group(3))
            if acts <= fall:
                fail(f"{args.log}: the {port} fall at {fall} ps acts at {acts} ps, not after it")
            windows.append((fall, acts + args.latency_ps, port))
        elif line.startswith("BENCH reset fall"):
            fail(f"{args.log}: unparsed line '{line}'")

    if not rows or rows[0].split("\t") != COLUMNS:
        fail(f"{args.violations}: no header of the columns {' '.join(COLUMNS)}")
    inside = {}
    outside = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{args.violations}:{number}: unparsed line '{row}'")
        try:
            time, reference = int(fields[0]), int(fields[4])
        except ValueError:
            fail(f"{args.violations}:{number}: unparsed line '{row}'")
        if time <= args.from_ps:
            continue
        window = next((w for w in windows if w[0] < reference <= w[1]), None)
        if window:
            inside.setdefault(window, []).append(fields)
        else:
            outside.append(fields)

    for (fall, end, port), items in sorted(inside.items()):
        print(f"{len(items)} violations between the {port} fall at {fall} ps and its acting edge "
              f"({end - args.latency_ps} ps at the pin)")
    print(f"{sum(len(items) for items in inside.values())} violations in {len(inside)} of {len(windows)} reset "
          f"windows, {len(outside)} outside them after {args.from_ps} ps")
    if outside:
        first = outside[0]
        fail(f"{len(outside)} timing check violations outside the reset windows, the first {first[3]} of "
             f"{first[1]} at {first[4]} ps")


if __name__ == "__main__":
    main()
