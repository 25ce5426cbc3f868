#!/usr/bin/env python3
"""Net activity of a SAIF file as Tcl calls of set_net_activity NAME DENSITY DUTY, names below a scope."""

import argparse
import re

from layout_files import fail

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    tokens = TOKEN.findall(text.replace("\\(", "(").replace("\\)", ")"))
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        fail(f"{path}: not a SAIF file")
    return stack[0][0]


def field(node, key):
    for item in node:
        if isinstance(item, list) and item and item[0] == key:
            return item
    return None


def nets_below(node, prefix, found):
    for item in node:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == "NET":
            for net in item[1:]:
                values = {entry[0]: int(entry[1]) for entry in net[1:] if isinstance(entry, list)}
                found.append((prefix + net[0].replace("\\", ""), values))
        elif item[0] == "INSTANCE":
            nets_below(item[2:], prefix + item[1].replace("\\", "") + "/", found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path of the design, such as mbf_tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    saif = parse(args.saif)
    duration = field(saif, "DURATION")
    timescale = field(saif, "TIMESCALE")
    if not duration or not timescale:
        fail(f"{args.saif}: no DURATION or TIMESCALE")
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    unit = timescale[2] if len(timescale) > 2 else re.sub(r"\d+", "", timescale[1])
    number = re.match(r"\d+", timescale[1]).group()
    if unit not in scale:
        fail(f"{args.saif}: TIMESCALE {timescale[1:]}")
    length_ns = int(duration[1]) * int(number) * scale[unit]
    if length_ns <= 0:
        fail(f"{args.saif}: the run is empty")

    node = saif
    for name in args.scope.split("/"):
        node = next((item for item in node if isinstance(item, list) and item[:2] == ["INSTANCE", name]), None)
        if node is None:
            fail(f"{args.saif}: no instance {name} on the scope {args.scope}")
    nets = []
    nets_below(node[2:], "", nets)
    if not nets:
        fail(f"{args.saif}: no nets below {args.scope}")

    with open(args.out, "w") as out:
        out.write(f"# {len(nets)} nets over {length_ns:.1f} ns\n")
        for name, values in nets:
            if any(key not in values for key in ("T1", "TC")) or "{" in name or "}" in name:
                fail(f"{args.saif}: cannot use the net {name}")
            out.write(f"set_net_activity {{{name}}} {values['TC'] / length_ns:.6g} "
                      f"{values['T1'] * int(number) * scale[unit] / length_ns:.6g}\n")
    print(f"{args.saif}: {len(nets)} nets over {length_ns:.1f} ns")


if __name__ == "__main__":
    main()
