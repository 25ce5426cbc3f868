#!/usr/bin/env python3
"""Timing views of a level against the static timing of its final netlist."""

import argparse
import bisect
import json
import re
import sys

from layout_files import fail, read_report

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    tokens = [token for token in TOKEN.findall(text)
              if not (token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n")]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                words = []
                while (word := take()) != ";":
                    words.append(word)
                group.attributes[name] = " ".join(words).strip('"')
            elif mark == "(":
                args = []
                while (word := take()) != ")":
                    if word != ",":
                        args.append(word.strip('"'))
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take()
                    group.attributes[name] = args
            else:
                fail(f"{path}: cannot parse '{name} {mark}'")

    top = Group("file", [])
    tokens.append("}")
    body(top)
    if len(top.groups) != 1 or top.groups[0].kind != "library":
        fail(f"{path}: no library group")
    return top.groups[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            fail(f"{where}: no template {group.args[0]}")
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            self.variables.append(variable)
            self.indices.append(numbers(index))
        self.rows = [numbers([row]) for row in group.attributes.get("values", [])]
        shape = [len(index) for index in self.indices] or [1]
        if len(self.variables) == 2 and [len(self.rows), len(self.rows[0]) if self.rows else 0] != shape \
                or len(self.variables) < 2 and sum(len(row) for row in self.rows) != shape[0]:
            fail(f"{where}: table of {group.kind} does not fit its template")

    def lookup(self, values):
        """linear in each variable between the table's points and beyond its ends, as the timer does"""
        def line(index, points, x):
            if len(index) == 1:
                return points[0]
            i = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
            return points[i - 1] + (points[i] - points[i - 1]) * (x - index[i - 1]) / (index[i] - index[i - 1])

        try:
            values = [values[variable] for variable in self.variables]
        except KeyError as missing:
            fail(f"a table is indexed by {missing}, which the check does not know")
        if not values:
            return self.rows[0][0]
        if len(values) == 1:
            return line(self.indices[0], [x for row in self.rows for x in row], values[0])
        column = [line(self.indices[1], row, values[1]) for row in self.rows]
        return line(self.indices[0], column, values[0])


def read_view(path):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ns" or library.attributes.get("capacitive_load_unit") != ["1", "pF"]:
        fail(f"{path}: units other than ns and pF")
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, the view of a level has one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(child for child in group.groups if child.kind == "pin")

    view = {"cell": cells[0].args[0], "pins": {}}
    for pin in pins:
        name = pin.args[0]
        entry = view["pins"][name] = {
            "direction": pin.attributes.get("direction"),
            "clock": pin.attributes.get("clock") == "true",
            "capacitance": float(pin.attributes.get("capacitance", 0)),
            "arcs": [],
        }
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            tables = {table.kind: Table(table, templates, f"{path}: {name}")
                      for table in timing.groups}
            entry["arcs"].append((timing.attributes.get("timing_type"), timing.attributes.get("related_pin"), tables))
    return view


def read_paths(path):
    text, figures = read_report(path)
    figures.update(clocks={}, clock_slews={}, inputs={}, outputs={})
    for line in text.splitlines():
        if not line.startswith("CHECK "):
            continue
        words = line.split()
        try:
            if words[1] == "clock":
                figures["clocks"][words[2]] = float(words[4])
            elif words[1] == "clock_slew":
                figures["clock_slews"][(words[2], words[3])] = (float(words[4]), float(words[5]))
            elif words[1] in ("input", "output"):
                condition, port, edge, kind, value, index = words[2:8]
                figures[words[1] + "s"].setdefault(port, {})[(condition, edge, kind)] = \
                    (None if value == "none" else float(value), float(index))
        except (IndexError, ValueError):
            fail(f"{path}: cannot read '{line}'")
    if not figures["clocks"] or not figures["inputs"] or not figures["outputs"]:
        fail(f"{path}: no clock, input or output figures")
    return figures


def compare(view, paths, untimed, tolerance_ps, tolerance_pct):
    """every arc as (difference in ns, allowed, port, what, view's value, netlist's value), and the problems"""
    arcs = []
    problems = []
    level = paths["design"]

    for port in paths["clocks"]:
        if not view["pins"].get(port, {}).get("clock"):
            problems.append(f"clock port {port} is no clock pin of the view")
    ports = set(paths["clocks"]) | set(paths["inputs"]) | set(paths["outputs"])
    for name in sorted(set(view["pins"]) - ports):
        problems.append(f"pin {name} of the view is no port of the netlist")

    def check(port, what, model, netlist):
        difference = model - netlist
        allowed = tolerance_ps / 1000 + tolerance_pct / 100 * abs(netlist)
        arcs.append((difference, allowed, port, what, model, netlist))

    for direction, figures in (("input", paths["inputs"]), ("output", paths["outputs"])):
        for port, values in sorted(figures.items()):
            pin = view["pins"].get(port)
            if pin is None or pin["direction"] != direction:
                problems.append(f"{direction} {port} is not in the view")
                continue
            timed = any(value is not None for value, _ in values.values())
            if f"{level}:{port}" in untimed:
                if timed or pin["arcs"]:
                    problems.append(f"{port} is listed as untimed but has paths or arcs")
                continue
            if not timed:
                problems.append(f"{direction} {port} has no path in the netlist")
                continue
            if not pin["arcs"]:
                problems.append(f"{direction} {port} has no arc in the view")
                continue

            for (condition, edge, kind), (value, index) in sorted(values.items()):
                where = f"{kind} {edge} at {condition}"
                timing_type, table_kind = ((f"{kind}_rising", f"{edge}_constraint") if direction == "input"
                                           else ("rising_edge", f"cell_{edge}"))
                tables = [(related, groups[table_kind]) for timing, related, groups in pin["arcs"]
                          if timing == timing_type and table_kind in groups]
                if value is None and not tables:
                    continue
                if value is None:
                    problems.append(f"{port} {where}: the view has an arc that the netlist does not time")
                    continue
                if not tables:
                    problems.append(f"{port} {where}: no arc in the view")
                    continue
                models = []
                for related, table in tables:
                    if (condition, related) not in paths["clock_slews"]:
                        problems.append(f"{port} {where}: arc against {related}, which is not a clock port")
                        continue
                    late, early = paths["clock_slews"][(condition, related)]
                    late_side = kind in ("setup", "late")
                    clock_slew = late if late_side else early
                    models.append(table.lookup({
                        "related_pin_transition": clock_slew,
                        "constrained_pin_transition": index,
                        "input_net_transition": clock_slew,
                        "total_output_net_capacitance": pin["capacitance"] + index,
                    }))
                if not models:
                    continue
                # the timer takes the worst of several arcs: the largest check,
                # the latest and the earliest delay
                model = min(models) if kind == "early" else max(models)
                check(port, where, model, value)
    return arcs, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="VIEW=LOG",
                        help="a Liberty view and the log of its netlist's session")
    parser.add_argument("--untimed", action="append", default=[], metavar="LEVEL:PORT",
                        help="a port that neither the netlist nor the view times")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    summary = []
    problems = []
    print(f"{'level':8} {'corner':6} {'arcs':>5} {'largest':>8} {'allowed':>8}  arc")
    for run in args.runs:
        if "=" not in run:
            fail(f"'{run}' is not VIEW=LOG")
        view_path, log_path = run.split("=", 1)
        view = read_view(view_path)
        paths = read_paths(log_path)
        if view["cell"] != paths["design"]:
            fail(f"{view_path} holds {view['cell']}, and {log_path} times {paths['design']}")
        arcs, run_problems = compare(view, paths, set(args.untimed), args.tolerance_ps, args.tolerance_pct)
        where = f"{paths['design']} {paths['corner']}"
        problems += [f"{where}: {problem}" for problem in run_problems]
        if not arcs:
            problems.append(f"{where}: no arc compared")
            continue

        largest = max(arcs, key=lambda arc: abs(arc[0]))
        print(f"{paths['design']:8} {paths['corner']:6} {len(arcs):5} {largest[0] * 1000:+7.1f}p "
              f"{largest[1] * 1000:7.1f}p  {largest[2]} {largest[3]} "
              f"(view {largest[4]:.4f}, netlist {largest[5]:.4f} ns)")
        outside = sorted((arc for arc in arcs if abs(arc[0]) > arc[1]), key=lambda arc: -abs(arc[0]))
        for difference, allowed, port, what, model, netlist in outside[:10]:
            problems.append(f"{where}: {port} {what}: view {model:.4f} ns, netlist {netlist:.4f} ns, "
                            f"{difference * 1000:+.1f} ps against {allowed * 1000:.1f} ps allowed")
        if len(outside) > 10:
            problems.append(f"{where}: {len(outside) - 10} more arcs outside the tolerance")
        summary.append({"design": paths["design"], "corner": paths["corner"], "view": view_path, "arcs": len(arcs),
                        "outside": len(outside), "largest_ps": round(largest[0] * 1000, 2),
                        "allowed_ps": round(largest[1] * 1000, 2), "port": largest[2], "arc": largest[3],
                        "view_ns": largest[4], "netlist_ns": largest[5]})

    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    if problems:
        for problem in problems[:-1]:
            print(f"FAIL: {problem}", file=sys.stderr)
        fail(problems[-1])


if __name__ == "__main__":
    main()
