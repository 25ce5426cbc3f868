#!/usr/bin/env python3
"""Hand-off SDF timed without parasitics: every arc annotated, and setup and hold against the level's sign-off run."""

import argparse
import json
import re
import sys

from layout_files import fail, read_report

TABLES = {"delay": ("CHECK annotated delay", "CHECK annotated check"),
          "check": ("CHECK annotated check", "CHECK annotated end")}

# the rows of each table and the kind of arc that names them in the list of unannotated arcs
ROWS = {"delay": {"cell arcs": "delay", "internal net arcs": "internal net",
                  "net arcs from primary inputs": "primary input net",
                  "net arcs to primary outputs": "primary output net"},
        "check": {f"cell {role} arcs": role
                  for role in ("setup", "hold", "recovery", "removal", "nochange", "width", "period", "skew")}}

HEADING = re.compile(r"^\s+Not\s*$|^(Delay|Check) type\s+Total\s+Annotated\s+Annotated$|^-+$|^Unannotated Arcs$|^$")
ROW = re.compile(r"^(\S.*?)\s+(\d+)\s+(\d+)\s+(\d+)$")
TOTAL = re.compile(r"^\s+(\d+)\s+(\d+)\s+(\d+)$")
ARC = re.compile(r"^ (\S+(?: \S+)*?)\s+(\S+) -> (\S+)(?: (.*?))?\s*$")
SESSION = re.compile(r"^CHECK (sdc|sdc read|sdf \S+|sdf read|loaded \S+ mode \S+ corner \S+"
                     r"|annotated delay|annotated check|annotated end|setup|hold|end)$")
SLACK = re.compile(r"^worst slack (max|min) (\S+)$")
WARNING = re.compile(r"^Warning (\d+): ")


def read_table(text, kind, path):
    """rows of an annotation report as {row: (total, annotated, not annotated)}, and its unannotated arcs"""
    start, end = TABLES[kind]
    match = re.search(rf"^{start}$\n(.*?)^{end}$", text, re.M | re.S)
    if not match:
        fail(f"{path}: no report of annotated {kind}s")
    rows = {}
    total = None
    arcs = []
    for line in match.group(1).splitlines():
        if HEADING.match(line):
            continue
        found = ROW.match(line) or TOTAL.match(line)
        if found:
            counts = tuple(int(value) for value in found.groups()[-3:])
            if counts[0] != counts[1] + counts[2]:
                fail(f"{path}: cannot read '{line.strip()}'")
            if found.re is TOTAL:
                total = counts
            elif found.group(1) in ROWS[kind]:
                rows[found.group(1)] = counts
            else:
                fail(f"{path}: unknown row '{line.strip()}' of annotated {kind}s")
            continue
        found = ARC.match(line)
        if found and found.group(1) in ROWS[kind].values():
            arcs.append(found.group(1, 2, 3))
            continue
        fail(f"{path}: unparsed line '{line}'")
    if not rows or total is None:
        fail(f"{path}: the report of annotated {kind}s has no rows or no total")
    if tuple(sum(row[i] for row in rows.values()) for i in range(3)) != total:
        fail(f"{path}: the rows of annotated {kind}s do not add up to their total")
    return rows, total, arcs


def sdf_periods(path):
    """pins that the SDF gives a PERIOD check"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    found = re.search(r"\(DIVIDER\s+(\S)\s*\)", text)
    divider = found.group(1) if found else "."
    pins = set()
    instance = None
    for match in re.finditer(r"\(INSTANCE\s*([^()\s]*)\s*\)|\(PERIOD\s+(?:\((?:posedge|negedge)\s+)?([^()\s]+)", text):
        if match.group(2) is None:
            instance = match.group(1).replace("\\", "").replace(divider, "/")
        elif instance is not None:
            pins.add(f"{instance}/{match.group(2)}" if instance else match.group(2))
    return pins


def read_run(path, allowed):
    text, figures = read_report(path, allowed)
    tables = "|".join(start for start, _ in TABLES.values())
    outside = re.sub(rf"^({tables})$.*?^CHECK annotated end$", "", text, flags=re.M | re.S)
    block = None
    for line in outside.splitlines():
        if line.startswith("Error"):
            fail(f"{path}: {line}")
        warning = WARNING.match(line)
        if warning:
            name = f"STA-{int(warning.group(1)):04d}"
            if name not in allowed:
                where = {"constraints": "while the constraints were read",
                         "SDF": "while the SDF was read"}.get(block, "in the session")
                fail(f"{path}: warning {where}: {line}")
            continue
        if SLACK.match(line) or not line.strip():
            continue
        if not SESSION.match(line):
            fail(f"{path}: unparsed line '{line}'")
        if line == "CHECK sdc":
            block = "constraints"
        elif line.startswith("CHECK sdf ") and line != "CHECK sdf read":
            block = "SDF"
        else:
            block = None
    loading = re.search(r"^CHECK sdf (\S+)$.*?^CHECK sdf read$", text, re.M | re.S)
    if not loading:
        fail(f"{path}: no record of the SDF being read")
    figures["sdf"] = loading.group(1)
    for kind in TABLES:
        figures[kind], figures[f"{kind}_total"], figures[f"{kind}_arcs"] = read_table(text, kind, path)
    for side, key in (("max", "setup"), ("min", "hold")):
        found = re.findall(rf"^worst slack {side} (\S+)$", text, re.M)
        if len(found) != 1:
            fail(f"{path}: {len(found)} lines of the worst {key} slack")
        try:
            figures[key] = float(found[0])
        except ValueError:
            fail(f"{path}: the worst {key} slack is '{found[0]}'")
    return figures


# OpenSTA applies an SDF PERIOD to its pin but still lists the check as
# unannotated, so each listed period check is looked up in the SDF instead.
def periods_missing(figures):
    """period checks that neither the timer nor the SDF shows annotated"""
    listed = [source for role, source, _ in figures["check_arcs"] if role == "period"]
    missing = figures["check"]["cell period arcs"][2]
    if len(listed) != missing:
        return missing
    given = sdf_periods(figures["sdf"])
    return len([pin for pin in listed if pin not in given])


def read_signoff(path, design):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if report.get("top") != design and report.get("name") != design:
        fail(f"{path}: a report of {report.get('name')}, not of {design}")
    return report.get("figures", {})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="LOG=REPORT",
                        help="the log of a session and the report.json of its level's sign-off run")
    parser.add_argument("--allow-warning", action="append", default=[], metavar="ID",
                        help="a warning that the session may give, by its number as STA-NNNN")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    summary = []
    problems = []
    print(f"{'level':8} {'mode':5} {'corner':16} {'arcs':>7} {'checks':>6}  {'setup':>8} {'sign-off':>8} "
          f"{'hold':>8} {'sign-off':>8}  allowed")
    for run in args.runs:
        if "=" not in run:
            fail(f"'{run}' is not LOG=REPORT")
        log, report = run.split("=", 1)
        figures = read_run(log, set(args.allow_warning))
        design, mode, corner = figures["design"], figures["mode"], figures["corner"]
        signoff = read_signoff(report, design)
        where = f"{design} {mode} {corner}"

        for kind in TABLES:
            for name, (total, annotated, missing) in figures[kind].items():
                if name == "cell period arcs" and missing:
                    missing = periods_missing(figures)
                if missing:
                    problems.append(f"{where}: {missing} of {total} {name} without a value from the SDF")
            if not figures[f"{kind}_total"][1]:
                problems.append(f"{where}: no {kind} annotated")

        entry = {"design": design, "mode": mode, "corner": corner, "log": log, "report": report,
                 "arcs": figures["delay_total"][1], "checks": figures["check_total"][1]}
        allowed = {}
        for key in ("setup", "hold"):
            name = f"{key}_slack_{mode}_{corner}_ns"
            if name not in signoff:
                fail(f"{report}: no figure {name}")
            reference = signoff[name]
            allowed[key] = args.tolerance_ps / 1000 + args.tolerance_pct / 100 * abs(reference)
            difference = figures[key] - reference
            entry.update({key: figures[key], f"{key}_signoff": reference,
                          f"{key}_difference_ps": round(difference * 1000, 2),
                          f"{key}_allowed_ps": round(allowed[key] * 1000, 2)})
            if abs(difference) > allowed[key]:
                problems.append(f"{where}: worst {key} slack {figures[key]:.4f} ns, sign-off {reference:.4f} ns, "
                                f"{difference * 1000:+.1f} ps against {allowed[key] * 1000:.1f} ps allowed")
        summary.append(entry)
        print(f"{design:8} {mode:5} {corner:16} {entry['arcs']:7} {entry['checks']:6}  {entry['setup']:8.4f} "
              f"{entry['setup_signoff']:8.4f} {entry['hold']:8.4f} {entry['hold_signoff']:8.4f}  "
              f"{allowed['setup'] * 1000:.1f} and {allowed['hold'] * 1000:.1f} ps")

    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    if problems:
        for problem in problems[:-1]:
            print(f"FAIL: {problem}", file=sys.stderr)
        fail(problems[-1])


if __name__ == "__main__":
    main()
