#!/usr/bin/env python3
"""Assertion of the resets, from the fall of each reset port to every asynchronous reset pin."""

import argparse
import json
import re

from layout_files import fail, read_report

KNOWN = [
    ("pins", re.compile(r"^CHECK reset pins (\d+) tied (\d+)$")),
    ("synchronizer", re.compile(r"^CHECK reset synchronizer (\S+) (\S+)$")),
    ("arrival", re.compile(r"^CHECK reset arrival (\S+) (-?\d+\.\d+) (\S+)$")),
    ("boundary", re.compile(r"^CHECK reset boundary (\S+) (\S+) (-?\d+\.\d+|none)$")),
    ("output", re.compile(r"^CHECK reset output (\S+) (\S+) (-?\d+\.\d+|none)$")),
    ("other", re.compile(r"^CHECK reset other (-?\d+\.\d+) (\S+)$")),
    ("untimed", re.compile(r"^CHECK reset untimed (\S+)$")),
    ("synchronous", re.compile(r"^CHECK reset synchronous (\S+) (\S+)$")),
]
SESSION = re.compile(r"^CHECK (sdc|sdc read|loaded .*|unannotated \d+ loaded \d+.*|end)$")


def group_of(pin):
    """the tile or top unit that holds a pin, loose top registers as top"""
    instance = pin.rsplit("/", 1)[0]
    if "/" in instance:
        return instance.split("/", 1)[0]
    stem = instance.split("$", 1)[0]
    return stem.split(".", 1)[0] if "." in stem else "top"


def read_run(path, ports, allowed):
    text, run = read_report(path, allowed)
    run.update(log=path, ports={port: {"synchronizers": [], "arrivals": {}, "boundaries": {}, "outputs": {}} for port in ports},
               other=[], untimed=[], synchronous={})
    counts = []
    for line in text.splitlines():
        if not line.startswith("CHECK "):
            continue
        if SESSION.match(line):
            continue
        for kind, pattern in KNOWN:
            match = pattern.match(line)
            if match:
                break
        else:
            fail(f"{path}: unparsed line '{line}'")
        values = match.groups()
        if kind == "pins":
            counts.append((int(values[0]), int(values[1])))
        elif kind == "other":
            run["other"].append((float(values[0]), values[1]))
        elif kind == "untimed":
            run["untimed"].append(values[0])
        elif kind == "synchronous":
            run["synchronous"][values[1]] = values[0]
        else:
            if values[0] not in run["ports"]:
                fail(f"{path}: unknown port in '{line}'")
            port = run["ports"][values[0]]
            if kind == "synchronizer":
                port["synchronizers"].append(values[1])
            elif kind == "arrival":
                port["arrivals"][values[2]] = float(values[1])
            else:
                port[kind + "s" if kind == "output" else "boundaries"][values[1]] = \
                    None if values[2] == "none" else float(values[2])

    if len(counts) != 1:
        fail(f"{path}: {len(counts)} lines counting the reset pins")
    run["pins"], run["tied"] = counts[0]
    unannotated = re.search(r"^CHECK unannotated \d+ loaded (\d+)", text, re.M)
    if not unannotated:
        fail(f"{path}: no count of drivers without parasitics")
    if int(unannotated.group(1)):
        fail(f"{path}: {unannotated.group(1)} drivers of loaded nets without parasitics")
    for name, port in run["ports"].items():
        if not port["synchronizers"]:
            fail(f"{path}: {name} reaches no reset synchronizer")
        if not port["arrivals"]:
            fail(f"{path}: no arrival from {name}")

    timed = set().union(*(port["arrivals"] for port in run["ports"].values()))
    run["timed"] = len(timed)
    other = {pin for _, pin in run["other"]}
    synchronous = set(run["synchronous"])
    if synchronous & (timed | other | set(run["untimed"])):
        fail(f"{path}: pins counted as cleared at a clock edge and also as reached or untimed")
    if len(timed | other | set(run["untimed"]) | synchronous) + run["tied"] != run["pins"]:
        fail(f"{path}: {run['pins']} reset pins, but {run['tied']} tied, {run['timed']} timed, "
             f"{len(other - timed)} reached otherwise, {len(synchronous)} cleared at a clock edge and "
             f"{len(run['untimed'])} untimed")
    return run


def summarize(run, groups):
    """worst arrival and its pin for each port and group"""
    for port in run["ports"].values():
        port["groups"] = {}
        for pin, arrival in port["arrivals"].items():
            group = port["groups"].setdefault(group_of(pin), {"count": 0, "worst": None, "pin": None})
            group["count"] += 1
            if group["worst"] is None or (-arrival, pin) < (-group["worst"], group["pin"]):
                group.update(worst=arrival, pin=pin)
        port["count"] = len(port["arrivals"])
        worst = min(port["arrivals"], key=lambda pin: (-port["arrivals"][pin], pin))
        port["worst"] = {"arrival": port["arrivals"][worst], "pin": worst}
    reached = set().union(*(port["groups"] for port in run["ports"].values()))
    return [group for group in groups if group not in reached]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--bound", type=float, required=True, help="ns")
    parser.add_argument("--margin", type=float, default=0.0, help="ns")
    parser.add_argument("--limit", type=float, help="ns, in place of the bound less the margin")
    parser.add_argument("--port", action="append", dest="ports", default=[])
    parser.add_argument("--group", action="append", dest="groups", default=[],
                        help="a unit or tile that must hold timed reset pins")
    parser.add_argument("--output", action="append", dest="outputs", default=[], metavar="PORT:OUTPUT",
                        help="an output port that the reset port must bring to its reset value")
    parser.add_argument("--output-bound", type=float, help="ns, the bound of the outputs, by default the bound")
    parser.add_argument("--allow-warning", action="append", default=[], metavar="ID")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    ports = args.ports or ["rst_n", "reg_rst_n"]
    limit = args.limit if args.limit is not None else args.bound - args.margin
    output_bound = args.output_bound if args.output_bound is not None else args.bound
    output_limit = output_bound - args.margin if args.limit is None else max(limit, output_bound)

    runs = [read_run(path, ports, args.allow_warning) for path in args.logs]
    print(f"limit {limit:.3f} ns at the reset pins and {output_limit:.3f} ns at the outputs")
    problems = []
    for run in runs:
        where = f"{run['design']} {run['mode']} {run['corner']}"
        for group in summarize(run, args.groups):
            problems.append(f"{where}: no reset pin of {group} is timed")
        print(f"{where}: {run['pins']} reset pins, {run['tied']} tied, {run['timed']} timed, "
              f"{len(run['synchronous'])} cleared at a clock edge, {len(run['untimed'])} untimed")
        for name, port in run["ports"].items():
            print(f"  {name} through {', '.join(port['synchronizers'])}: {port['count']} pins timed, "
                  f"the latest {port['worst']['pin']} at {port['worst']['arrival']:.3f} ns")
            print(f"    {'group':16} {'pins':>5} {'worst ns':>9}  pin")
            for group, figures in sorted(port["groups"].items(), key=lambda item: -item[1]["worst"]):
                print(f"    {group:16} {figures['count']:5d} {figures['worst']:9.3f}  {figures['pin']}")
            for pin, arrival in sorted(port["boundaries"].items()):
                print(f"    {'at ' + pin:22} {'none' if arrival is None else f'{arrival:9.3f}'}")
            for output in [item.split(":", 1)[1] for item in args.outputs if item.split(":", 1)[0] == name]:
                arrival = port["outputs"].get(output)
                print(f"    {'output ' + output:22} {'none' if arrival is None else f'{arrival:9.3f}'}")
                if arrival is None:
                    problems.append(f"{where}: the fall of {name} does not reach the output {output}")
                elif arrival > output_limit:
                    problems.append(f"{where}: the output {output} takes its reset value {arrival:.3f} ns after "
                                    f"the fall of {name}, later than {output_limit:.3f} ns")
            late = sorted((-arrival, pin) for pin, arrival in port["arrivals"].items() if arrival > limit)
            if late:
                problems.append(f"{where}: {len(late)} pins assert later than {limit:.3f} ns after the fall of "
                                f"{name}, the latest {late[0][1]} at {-late[0][0]:.3f} ns")
        if run["untimed"]:
            problems.append(f"{where}: {len(run['untimed'])} reset pins neither timed from a reset port nor tied, "
                            f"the first {run['untimed'][0]}")
        if run["other"]:
            problems.append(f"{where}: {len(run['other'])} reset pins reached from another source than the "
                            f"reset ports, the first {run['other'][0][1]} at {run['other'][0][0]:.3f} ns")

    summary = {
        "limit_ns": limit,
        "output_limit_ns": output_limit,
        "runs": [{key: run[key] for key in ("design", "mode", "corner", "log", "pins", "tied", "timed")}
                 | {"untimed": run["untimed"], "other": [pin for _, pin in run["other"]],
                    "synchronous": len(run["synchronous"]),
                    "ports": {name: {key: port[key] for key in
                                     ("synchronizers", "count", "worst", "groups", "boundaries", "outputs")}
                              for name, port in run["ports"].items()}}
                 for run in runs],
        "problems": problems,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    if problems:
        fail("; ".join(problems))
    print(f"every reset pin asserts within {limit:.3f} ns, and every output within {output_limit:.3f} ns")


if __name__ == "__main__":
    main()
