#!/usr/bin/env python3
"""Root clock gates in the idle and workload runs: which gated clocks stop in idle and which run under load."""

import argparse
import json
import re

from layout_files import fail

CELL = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^\s*" + CELL + r"\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def gate_outputs(path, names):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    found = {}
    for match in INSTANCE.finditer(text):
        instance = match.group(1).lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(match.group(2))}
        if instance in names:
            if "GCLK" not in pins:
                fail(f"{path}: {instance} has no GCLK connection")
            found[instance] = pins["GCLK"]
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{path}: no clock gate {', '.join(missing)}")
    return found


def read_activity(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    header = re.match(r"# \d+ nets over ([\d.]+) ns", lines[0]) if lines else None
    if not header:
        fail(f"{path}: no header line")
    activity = {}
    for line in lines[1:]:
        match = re.fullmatch(r"set_net_activity \{(.+)\} (\S+) (\S+)", line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        activity[match.group(1)] = float(match.group(2))
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="activity of the idle run, as set_net_activity lines")
    parser.add_argument("--workload", required=True, help="activity of the workload run")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tiles", nargs="+", action="extend", required=True, help="tile instances in the top")
    parser.add_argument("--stopped", nargs="+", action="extend", required=True, help="top gates that must stop in idle")
    parser.add_argument("--quiet", nargs="*", action="extend", default=[], help="top gates that may pass a few edges in idle")
    parser.add_argument("--quiet-share", type=float, default=1.0, help="percent of the clock's edges")
    parser.add_argument("--clock-net", default="clk")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    idle = read_activity(args.idle)
    workload = read_activity(args.workload)
    tile_gate = gate_outputs(args.tile_netlist, ["u_root_gate.u_gate"])["u_root_gate.u_gate"]
    top_gates = gate_outputs(args.top_netlist, args.stopped + args.quiet)

    clocks = {f"{tile}/u_root_gate.u_gate": (f"{tile}/{tile_gate}", 0.0) for tile in args.tiles}
    clocks.update({name: (top_gates[name], 0.0) for name in args.stopped})
    clocks.update({name: (top_gates[name], args.quiet_share) for name in args.quiet})

    if args.clock_net not in idle or args.clock_net not in workload:
        fail(f"no activity for the clock net {args.clock_net}")
    errors = []
    summary = {}
    for name, (net, share) in clocks.items():
        if net not in idle or net not in workload:
            fail(f"no activity for {net}, the output of {name}")
        idle_pct = 100.0 * idle[net] / idle[args.clock_net]
        load_pct = 100.0 * workload[net] / workload[args.clock_net]
        summary[name] = {"net": net, "idle_pct": round(idle_pct, 4), "workload_pct": round(load_pct, 4)}
        print(f"{name:40} {net:28} idle {idle_pct:8.4f}% of clk   workload {load_pct:8.4f}%")
        if idle_pct > share:
            errors.append(f"{name} passes {idle_pct:.4f}% of clk's edges in idle, more than {share}%")
        if load_pct <= 0:
            errors.append(f"{name} passes no edge under the workload")

    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    if errors:
        fail("; ".join(errors))
    print(f"gating: {len(clocks)} root clock gates stop in idle and run under the workload")


if __name__ == "__main__":
    main()
