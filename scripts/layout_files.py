"""Reading the final layouts: DEF components, pins and connections, and LEF macros."""

import re
import sys


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")

    design = {"path": path, "components": {}, "pins": {}, "nets": {}, "die": None, "units": None}

    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not match:
        raise DefError(f"{path}: no DESIGN statement")
    design["name"] = match.group(1)

    match = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise DefError(f"{path}: no UNITS statement")
    design["units"] = int(match.group(1))

    match = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if match:
        points = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
        design["die"] = points

    design["rows"] = [(m.group(1), int(m.group(2)), int(m.group(3)), int(m.group(4)), int(m.group(5)),
                       int(m.group(6)), int(m.group(7)))
                      for m in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)]

    for section in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            raise DefError(f"{path}: no {section} section")
        count = int(match.group(1))
        statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
        if len(statements) != count:
            raise DefError(f"{path}: {section} declares {count} entries and holds {len(statements)}")

        for statement in statements:
            if not statement.startswith("-"):
                raise DefError(f"{path}: {section}: cannot parse '{statement[:80]}'")
            words = statement[1:].split()
            name = unescape(words[0])

            if section == "COMPONENTS":
                placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                design["components"][name] = {
                    "master": words[1],
                    "placed": placed.group(1) if placed else None,
                    "origin": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                    "orient": placed.group(4) if placed else None,
                }
            elif section == "PINS":
                net = re.search(r"\+\s+NET\s+(\S+)", statement)
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
                design["pins"][name] = {
                    "net": unescape(net.group(1)) if net else None,
                    "direction": direction.group(1) if direction else None,
                }
            else:
                head = statement.split("+", 1)[0]
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                design["nets"][name] = [(unescape(inst), unescape(pin)) for inst, pin in connections]

    return design


def connection_index(design):
    """(instance, pin) -> net, and net -> connections"""
    index = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            index[connection] = net
    return index


def read_report(path, allowed=()):
    """text of a timing session's log, its design, mode and corner; an error anywhere or a
    warning while the constraints were read fails, unless its ID is allowed"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    loaded = re.search(r"^CHECK loaded (\S+) mode (\S+) corner (\S+)", text, re.M)
    if not loaded or not re.search(r"^CHECK end", text, re.M):
        fail(f"{path}: the run did not load its design or did not finish")
    errors = re.findall(r"^(?:\[ERROR.*|Error:.*|CHECK ERROR.*)$", text, re.M)
    if errors:
        fail(f"{path}: {errors[0]}")
    constraints = re.search(r"^CHECK sdc$(.*?)^CHECK sdc read$", text, re.M | re.S)
    if not constraints:
        fail(f"{path}: no record of the constraints being read")
    warnings = [line for line in re.findall(r"^\[WARNING.*$", constraints.group(1), re.M)
                if re.match(r"\[WARNING (\S+)\]", line).group(1) not in allowed]
    if warnings:
        fail(f"{path}: {len(warnings)} warnings while the constraints were read, the first: {warnings[0]}")
    return text, {"design": loaded.group(1), "mode": loaded.group(2), "corner": loaded.group(3)}


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_macros(paths):
    """macro (or SITE name) -> size in um, class and pin directions"""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}")
        current = None
        pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if current is None:
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    key = words[1] if words[0] == "MACRO" else "SITE " + words[1]
                    current = macros[key] = {"name": words[1], "width": None, "height": None,
                                             "class": "SITE" if words[0] == "SITE" else None, "pins": {}}
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                if current["width"] is None or current["class"] is None:
                    raise DefError(f"{path}: {current['name']} has no SIZE or CLASS")
                current = None
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                current["pins"][pin] = None
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin] = words[1]
            elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                current["width"], current["height"] = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None and current["class"] is None:
                current["class"] = " ".join(words[1:])
    return macros
