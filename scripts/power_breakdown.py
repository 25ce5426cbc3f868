#!/usr/bin/env python3
"""Break down a sign-off power run of the tile by cell group and by unit."""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage", "total")
TOLERANCE_W = 1e-9
DEFAULT_LIBERTY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

GROUPS = ("clock", "sequential", "combinational", "physical")

REGISTER_FILE = "register file"
DELAY_STATE = "delay state"
INTERPOLATORS = "interpolators"
BEAM_SUM = "beam sum and rounding"
CONTROL = "control"
CLOCK_TREE = "clock tree and gates"
HOLD = "hold buffers"
SCAN = "scan"
PORT_BUFFERS = "port buffers"
REST = "rest"
UNITS = (REGISTER_FILE, DELAY_STATE, INTERPOLATORS, BEAM_SUM, CONTROL, CLOCK_TREE, HOLD, SCAN, PORT_BUFFERS, REST)

DESIGN_UNITS = (
    (REGISTER_FILE, re.compile(r"u_regfile(?!\w)")),
    (DELAY_STATE, re.compile(r"u_delay_state(?!\w)")),
    (INTERPOLATORS, re.compile(r"g_port\[\d+\]\.u_interp(?!\w)")),
    (BEAM_SUM, re.compile(r"u_beam_sum(?!\w)")),
    (CONTROL, re.compile(r"(u_ctrl|u_root_gate)(?!\w)|value_range")),
)
CLOCK_NAME = re.compile(r"clk(buf|load)")
HOLD_NAME = re.compile(r"hold")
SCAN_NAME = re.compile(r"scan_port_buffer")
SCAN_PORT = re.compile(r"scan_(in|out|en)(\[\d+\])?$")
PHYSICAL_CELL = re.compile(r"fill|tap|decap|antenna|endcap", re.I)
SCAN_SIGNALS = {"test_scan_in", "test_scan_in_inverted", "test_scan_enable", "test_scan_enable_inverted"}

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', re.S)
VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+|\d+)|(.)", re.S)


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except UnicodeDecodeError as error:
        raise InputError(f"{path}: not text, {error.reason} at byte {error.start}")


def read_liberty(paths):
    """cells with their pins, and what the power groups need to know of them"""
    cells = {}
    for path in paths:
        text = read_text(path)
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, names, close, attribute, value = match.groups()
            if group:
                names = [name.strip().strip('"') for name in names.split(",")]
                stack.append((group, names))
                kinds = [kind for kind, _ in stack]
                if kinds[1:] == ["cell"]:
                    cell = {"pins": {}, "sequential": False, "clock_gate": False, "filler": False, "buses": False}
                    cells[names[0]] = cell
                elif cell and len(kinds) == 3 and kinds[1] == "cell":
                    if group in ("ff", "latch", "ff_bank", "latch_bank"):
                        cell["sequential"] = True
                    elif group in ("bus", "bundle"):
                        cell["buses"] = True
                    elif group == "pin":
                        for name in names:
                            cell["pins"].setdefault(name, {"direction": None, "clock": False, "scan": False,
                                                           "function": None})
                continue
            if close:
                if not stack:
                    raise InputError(f"{path}: a closing brace with no group open")
                stack.pop()
                if len(stack) < 2:
                    cell = None
                continue
            if not attribute or not cell:
                continue

            value = value.strip().strip('"')
            kinds = [kind for kind, _ in stack]
            if kinds[1:] == ["cell"]:
                if attribute in ("is_filler_cell", "is_decap_cell") and value == "true":
                    cell["filler"] = True
                elif attribute == "clock_gating_integrated_cell":
                    cell["clock_gate"] = True
            elif kinds[1:] == ["cell", "pin"]:
                for name in stack[-1][1]:
                    pin = cell["pins"][name]
                    if attribute == "direction":
                        pin["direction"] = value
                    elif attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                        pin["clock"] = True
                    elif attribute == "clock_gate_test_pin" and value == "true":
                        pin["scan"] = True
                    elif attribute == "function":
                        pin["function"] = value
            elif kinds[1:] == ["cell", "test_cell", "pin"] and attribute == "signal_type" and value in SCAN_SIGNALS:
                for name in stack[-1][1]:
                    if name in cell["pins"]:
                        cell["pins"][name]["scan"] = True
        if stack:
            raise InputError(f"{path}: {len(stack)} groups are not closed")

    if not cells:
        raise InputError(f"{', '.join(paths)}: no cells")

    # physical cells drive no signal, or only a constant
    for cell in cells.values():
        directions = [pin["direction"] for pin in cell["pins"].values()]
        outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
        tie = bool(outputs) and "input" not in directions and "inout" not in directions and all(
            pin["function"] in ("0", "1") for pin in outputs)
        cell["physical"] = cell["filler"] or tie or not (outputs or "inout" in directions)
    return cells


def verilog_tokens(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped, match.start()))
        elif word is not None:
            tokens.append(("word", word, match.start()))
        elif number is not None:
            tokens.append(("number", number, match.start()))
        elif symbol is not None:
            tokens.append(("symbol", symbol, match.start()))
    return tokens


def read_netlist(path):
    """instances, ports and net aliases of a flat structural netlist"""
    text = read_text(path)
    tokens = verilog_tokens(text)

    def error(position, message):
        line = text.count("\n", 0, position) + 1
        return InputError(f"{path}:{line}: {message}")

    # statements end at semicolons, and a module at endmodule
    statements = []
    current = []
    for token in tokens:
        if token[0] == "word" and token[1] == "endmodule":
            if current:
                raise error(token[2], "a statement without its semicolon")
            continue
        if token[0] == "symbol" and token[1] == ";":
            if current:
                statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise error(current[0][2], "a statement without its semicolon")

    modules = []
    ports = {}
    aliases = {}
    instances = {}

    def reference(statement, at):
        kind, value, position = statement[at]
        if kind == "number":
            return None, at + 1
        if kind not in ("word", "name"):
            raise error(position, f"cannot read a net at '{value}'")
        if at + 3 < len(statement) and statement[at + 1][1] == "[" and statement[at + 3][1] == "]":
            if statement[at + 2][0] != "number":
                raise error(position, f"cannot read the bit of {value}")
            return f"{value}[{statement[at + 2][1]}]", at + 4
        return value, at + 1

    for statement in statements:
        kind, word, position = statement[0]
        if kind == "word" and word == "module":
            modules.append(statement[1][1])
            continue
        if kind == "word" and word in ("input", "output", "inout"):
            at = 1
            bits = [None]
            if statement[at][1] == "[":
                if [token[1] for token in statement[at:at + 5:2]] != ["[", ":", "]"]:
                    raise error(position, "cannot read a port range")
                first, last = int(statement[at + 1][1]), int(statement[at + 3][1])
                step = 1 if last >= first else -1
                bits = list(range(first, last + step, step))
                at += 5
            for token in statement[at:]:
                if token[1] == ",":
                    continue
                if token[0] not in ("word", "name"):
                    raise error(token[2], f"cannot read a port at '{token[1]}'")
                for bit in bits:
                    ports[token[1] if bit is None else f"{token[1]}[{bit}]"] = word
            continue
        if kind == "word" and word in ("wire", "supply0", "supply1", "tri", "wand", "wor", "timescale"):
            continue
        if kind == "word" and word == "assign":
            left, at = reference(statement, 1)
            if at >= len(statement) or statement[at][1] != "=":
                raise error(position, "cannot read an assignment")
            right, at = reference(statement, at + 1)
            if at != len(statement):
                raise error(position, "an assignment of more than one net")
            if left and right:
                aliases[left] = right
            continue

        # an instance: cell, name, then named connections only
        if kind not in ("word", "name") or len(statement) < 4:
            raise error(position, f"cannot read the statement at '{word}'")
        cell = word
        at = 1
        if statement[at][1] == "#":
            raise error(position, f"{cell}: parameters on a leaf cell")
        name = statement[at][1]
        if statement[at][0] not in ("word", "name") or statement[at + 1][1] != "(" or statement[-1][1] != ")":
            raise error(position, f"cannot read the instance of {cell}")
        pins = {}
        at += 2
        body = statement[at:-1]
        at = 0
        while at < len(body):
            if body[at][1] == ",":
                at += 1
                continue
            if body[at][1] != "." or len(body) < at + 4 or body[at + 2][1] != "(":
                raise error(body[at][2], f"{name}: only named connections can be read")
            pin = body[at + 1][1]
            at += 3
            if body[at][1] == ")":
                pins[pin] = None
                at += 1
                continue
            if body[at][1] == "{":
                raise error(body[at][2], f"{name}: a concatenation on pin {pin}")
            net, at = reference(body, at)
            if at >= len(body) or body[at][1] != ")":
                raise error(body[min(at, len(body) - 1)][2], f"{name}: cannot read the net on pin {pin}")
            pins[pin] = net
            at += 1
        if name in instances:
            raise error(position, f"instance {name} appears twice")
        instances[name] = (cell, pins)

    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, a flat netlist has one")
    if not instances:
        raise InputError(f"{path}: no instances")
    if not ports:
        raise InputError(f"{path}: no port declarations")

    # nets joined by assignments become one
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None:
                pins[pin] = root(net)
    ports = {root(port): (port, direction) for port, direction in ports.items()}
    return {"module": modules[0], "instances": instances, "ports": ports}


def read_instances(path):
    text = read_text(path)
    lines = text.splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path}: missing column {', '.join(missing)}")
    where = {column: header.index(column) for column in COLUMNS}

    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        name, cell = fields[where["instance"]], fields[where["cell"]]
        if not name or not cell:
            raise InputError(f"{path}:{number}: no instance or cell name")
        try:
            power = {part: float(fields[where[f"{part}_w"]]) for part in PARTS}
        except ValueError as error:
            raise InputError(f"{path}:{number}: {error}")
        if not all(math.isfinite(value) for value in power.values()):
            raise InputError(f"{path}:{number}: a power that is not a number")
        if name in rows:
            raise InputError(f"{path}:{number}: instance {name} appears twice")
        rows[name] = {"cell": cell, "power": power}
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def design_unit(name):
    for unit, pattern in DESIGN_UNITS:
        if pattern.match(name):
            return unit
    return None


def named_unit(name, cell):
    if cell and cell["clock_gate"]:
        return CLOCK_TREE
    if CLOCK_NAME.match(name):
        return CLOCK_TREE
    if HOLD_NAME.match(name):
        return HOLD
    if SCAN_NAME.match(name):
        return SCAN
    return design_unit(name)


def name_family(name):
    return re.sub(r"\d+", "N", name)


def reach(starts, step):
    """for each node met from starts, the endpoints that step leads to, loops included"""
    result = {}
    edges = {}
    order = {}
    low = {}
    stack = []
    on_stack = set()

    def enter(node):
        order[node] = low[node] = len(order)
        stack.append(node)
        on_stack.add(node)
        edges[node] = step(node)
        return (node, iter(edges[node][0]))

    for start in starts:
        if start in order:
            continue
        calls = [enter(start)]
        while calls:
            node, children = calls[-1]
            descended = False
            for child in children:
                if child not in order:
                    calls.append(enter(child))
                    descended = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], order[child])
            if descended:
                continue
            calls.pop()
            if calls:
                parent = calls[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] != order[node]:
                continue

            # a finished loop shares one set of endpoints
            members = []
            while True:
                member = stack.pop()
                on_stack.discard(member)
                members.append(member)
                if member == node:
                    break
            found = set()
            for member in members:
                successors, endpoints = edges[member]
                found.update(endpoints)
                for child in successors:
                    if child in result:
                        found.update(result[child])
            found = frozenset(found)
            for member in members:
                result[member] = found
    return result


def attribute(netlist, cells, own_units):
    """unit of each cell that carries none in its name, and how it was found"""
    instances = netlist["instances"]
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        for pin, net in pins.items():
            if net is None:
                continue
            direction = cell["pins"][pin]["direction"]
            if direction in ("output", "inout"):
                drivers[net].append(name)
            if direction in ("input", "inout"):
                loads[net].append((name, pin))

    def port_unit(port):
        return SCAN if SCAN_PORT.match(port) else None

    # cells named in a unit stop the trace; anonymous, clock, hold and scan port cells pass it on
    stops = {name: design_unit(name) for name in instances}
    endpoint_ids = {}
    endpoint_units = []

    def endpoint(key, unit):
        if key not in endpoint_ids:
            endpoint_ids[key] = len(endpoint_units)
            endpoint_units.append(unit)
        return endpoint_ids[key]

    def forward(name):
        cell_name, pins = instances[name]
        cell = cells[cell_name]
        successors = []
        endpoints = []
        for pin, net in pins.items():
            if net is None or cell["pins"][pin]["direction"] not in ("output", "inout"):
                continue
            port = netlist["ports"].get(net)
            if port and port[1] in ("output", "inout"):
                endpoints.append(endpoint(("port", port[0]), port_unit(port[0])))
            for load, load_pin in loads[net]:
                if load == name:
                    continue
                if stops[load] is None:
                    successors.append(load)
                    continue
                kind = cells[instances[load][0]]["pins"][load_pin]
                unit = CLOCK_TREE if kind["clock"] else SCAN if kind["scan"] else stops[load]
                endpoints.append(endpoint((load, unit), unit))
        return successors, endpoints

    def backward(name):
        cell_name, pins = instances[name]
        cell = cells[cell_name]
        predecessors = []
        endpoints = []
        for pin, net in pins.items():
            if net is None or cell["pins"][pin]["direction"] not in ("input", "inout"):
                continue
            port = netlist["ports"].get(net)
            if port and port[1] in ("input", "inout"):
                endpoints.append(endpoint(("port", port[0]), port_unit(port[0])))
            for driver in drivers[net]:
                if driver == name:
                    continue
                if stops[driver] is None:
                    predecessors.append(driver)
                else:
                    endpoints.append(endpoint((driver, stops[driver]), stops[driver]))
        return predecessors, endpoints

    anonymous = [name for name in instances if own_units.get(name) is None]
    reached = reach(anonymous, forward)

    def leaders(found, among):
        counts = Counter(endpoint_units[index] for index in found
                         if endpoint_units[index] is not None and (among is None or endpoint_units[index] in among))
        if not counts:
            return []
        top = max(counts.values())
        return sorted(unit for unit, count in counts.items() if count == top)

    units = {}
    undecided = {}
    for name in anonymous:
        found = reached[name]
        best = leaders(found, None)
        if len(best) == 1:
            spread = {endpoint_units[index] for index in found} - {None}
            units[name] = (best[0], "outputs, one unit" if len(spread) == 1 else "outputs, majority")
        else:
            undecided[name] = (best, bool(found))

    # ties and port-only cells go by what feeds them
    fed = reach(list(undecided), backward)
    for name, (tied, reaches) in undecided.items():
        best = leaders(fed[name], tied or None)
        if len(best) == 1:
            units[name] = (best[0], "inputs")
        elif reaches and not tied:
            units[name] = (PORT_BUFFERS, "ports only")
        elif tied:
            units[name] = (PORT_BUFFERS, "tie")
        else:
            units[name] = (REST, "reaches nothing")
    return units


def empty_sums():
    return {part: [] for part in PARTS}


def totals(sums):
    return {part: math.fsum(values) for part, values in sums.items()}


def add(sums, power):
    for part in PARTS:
        sums[part].append(power[part])


def breakdown(rows, netlist, cells):
    instances = netlist["instances"]

    # the table against the netlist
    for name, (cell_name, _) in instances.items():
        if name not in rows:
            raise InputError(f"instance {name} ({cell_name}) of the netlist is not in the power table")
        if rows[name]["cell"] != cell_name:
            raise InputError(f"instance {name} is a {rows[name]['cell']} in the power table and a {cell_name} "
                             f"in the netlist")
        if cell_name not in cells:
            raise InputError(f"cell {cell_name} of {name} is not in the Liberty")
        if cells[cell_name]["buses"]:
            raise InputError(f"cell {cell_name} of {name} has bus pins, which this reader does not follow")
        for pin in instances[name][1]:
            if pin not in cells[cell_name]["pins"]:
                raise InputError(f"pin {pin} of {name} is not a pin of {cell_name} in the Liberty")

    groups = {}
    left_out = Counter()
    for name, row in rows.items():
        cell = cells.get(row["cell"])
        if cell is None and not PHYSICAL_CELL.search(row["cell"]):
            raise InputError(f"cell {row['cell']} of {name} is not in the Liberty")
        if cell is None or cell["physical"]:
            groups[name] = "physical"
        elif cell["clock_gate"] or CLOCK_NAME.match(name):
            groups[name] = "clock"
        elif cell["sequential"]:
            groups[name] = "sequential"
        else:
            groups[name] = "combinational"
        if name not in instances:
            if groups[name] != "physical":
                raise InputError(f"instance {name} ({row['cell']}) of the power table is not in the netlist")
            left_out[row["cell"]] += 1

    # units by name, then by the netlist
    own_units = {}
    for name, row in rows.items():
        unit = named_unit(name, cells.get(row["cell"]))
        if unit is None and name not in instances:
            unit = REST
        own_units[name] = unit
    attributed = attribute(netlist, cells, own_units)

    group_sums = {group: empty_sums() for group in GROUPS}
    group_cells = Counter()
    unit_sums = {unit: empty_sums() for unit in UNITS}
    unit_cells = Counter()
    attributed_sums = {unit: [] for unit in UNITS}
    attributed_cells = Counter()
    attributed_families = {unit: Counter() for unit in UNITS}
    attributed_ways = {unit: Counter() for unit in UNITS}
    mixed_sums = {unit: [] for unit in UNITS}
    register_sums = {unit: empty_sums() for unit in UNITS}
    register_cells = Counter()
    for name, row in rows.items():
        group = groups[name]
        add(group_sums[group], row["power"])
        group_cells[group] += 1
        unit = own_units[name]
        if unit is None:
            unit, way = attributed[name]
            attributed_sums[unit].append(row["power"]["total"])
            attributed_cells[unit] += 1
            attributed_families[unit][name_family(name)] += 1
            attributed_ways[unit][way] += 1
            if way != "outputs, one unit":
                mixed_sums[unit].append(row["power"]["total"])
        add(unit_sums[unit], row["power"])
        unit_cells[unit] += 1
        if group == "sequential":
            add(register_sums[unit], row["power"])
            register_cells[unit] += 1

    # totals against the table
    table = totals({part: [row["power"][part] for row in rows.values()] for part in PARTS})
    group_totals = {group: totals(sums) for group, sums in group_sums.items()}
    unit_totals = {unit: totals(sums) for unit, sums in unit_sums.items()}
    parts_sum = math.fsum(table[part] for part in PARTS[:3])
    if abs(parts_sum - table["total"]) > TOLERANCE_W:
        raise InputError(f"the table's total of {table['total']:.12g} W is not the sum of its parts, "
                         f"{parts_sum:.12g} W")
    for label, split in (("groups", group_totals), ("units", unit_totals)):
        for part in PARTS:
            summed = math.fsum(values[part] for values in split.values())
            if abs(summed - table[part]) > TOLERANCE_W:
                raise InputError(f"the {label} sum to {summed:.12g} W of {part} power, the table to "
                                 f"{table[part]:.12g} W")
    if sum(group_cells.values()) != len(rows) or sum(unit_cells.values()) != len(rows):
        raise InputError("not every instance was counted once")

    def milliwatts(values):
        return {f"{part}_mw": values[part] * 1e3 for part in PARTS}

    result = {
        "design": netlist["module"],
        "instances": len(rows),
        "total": milliwatts(table),
        "not_in_netlist": dict(sorted(left_out.items())),
        "groups": {group: dict(cells=group_cells[group], **milliwatts(group_totals[group])) for group in GROUPS},
        "units": {},
    }
    for unit in UNITS:
        registers = totals(register_sums[unit])
        result["units"][unit] = dict(
            cells=unit_cells[unit],
            by_name=unit_cells[unit] - attributed_cells[unit],
            attributed=attributed_cells[unit],
            attributed_mw=math.fsum(attributed_sums[unit]) * 1e3,
            attributed_mixed=len(mixed_sums[unit]),
            attributed_mixed_mw=math.fsum(mixed_sums[unit]) * 1e3,
            **milliwatts(unit_totals[unit]),
            share_pct=100 * unit_totals[unit]["total"] / table["total"] if table["total"] else 0.0,
            registers=dict(count=register_cells[unit], **milliwatts(registers)),
            attributed_names=dict(attributed_families[unit].most_common()),
            attributed_by=dict(attributed_ways[unit].most_common()),
        )
    return result


def rst_table(header, rows):
    text_rows = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in text_rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [rule, line(text_rows[0]), rule] + [line(row) for row in text_rows[1:]] + [rule]


def figure(value, places=4):
    # adding zero turns a rounded -0.0 into 0.0
    return f"{round(value, places) + 0.0:.{places}f}"


METHOD = (
    "Cells whose names carry no unit (``_12345_``, rebuffer, fanout, remap, input, output and the like) are "
    "followed forward, through other such cells and through clock, hold and scan port buffers, to the first cell "
    "named in a unit or an output port, and go to the unit that most of those endpoints belong to; an endpoint "
    "met at a clock pin counts for the clock tree, and one met at a scan pin or a scan port counts for scan. "
    "Ties, and cells that reach only ports, are settled by the same count taken backward over what feeds them, "
    "and failing that go to port buffers. "
    "Clock gate cells belong to the clock tree wherever they sit, the root gate included, so control holds only "
    "the logic on its enable."
)


def write_rst(path, result, source):
    units = result["units"].values()
    total = result["total"]
    title = f"Power of {result['design']} by group and unit, from {source}"
    lines = [title, "=" * len(title), ""]

    summary = (f"{result['instances']} instances draw {figure(total['total_mw'])} mW: "
               f"{figure(total['internal_mw'])} mW internal, {figure(total['switching_mw'])} mW switching and "
               f"{figure(total['leakage_mw'])} mW leakage.")
    if result["not_in_netlist"]:
        listed = ", ".join(f"{count} {cell}" for cell, count in result["not_in_netlist"].items())
        summary += (f" The netlist leaves out {sum(result['not_in_netlist'].values())} physical cells of the "
                    f"table ({listed}); they are counted by cell kind and go to the rest.")
    lines += [summary, "", METHOD, ""]
    attributed = sum(unit["attributed"] for unit in units)
    mixed = sum(unit["attributed_mixed"] for unit in units)
    lines.append(f"Of the {attributed} attributed cells "
                 f"({figure(math.fsum(unit['attributed_mw'] for unit in units))} mW), {mixed} "
                 f"({figure(math.fsum(unit['attributed_mixed_mw'] for unit in units))} mW) reach endpoints of more "
                 f"than one unit or were placed by their inputs or a fallback.")
    lines.append("")

    rows = []
    for group, values in result["groups"].items():
        rows.append([group, values["cells"]] + [figure(values[f"{part}_mw"]) for part in PARTS])
    rows.append(["total", result["instances"]] + [figure(total[f"{part}_mw"]) for part in PARTS])
    lines += rst_table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows)
    lines.append("")

    rows = []
    for unit, values in result["units"].items():
        registers = values["registers"]
        rows.append([unit, values["cells"], values["by_name"], values["attributed"], figure(values["attributed_mw"])]
                    + [figure(values[f"{part}_mw"]) for part in PARTS]
                    + [figure(values["share_pct"], 1), registers["count"]]
                    + [figure(registers[f"{part}_mw"]) for part in PARTS[:3]])
    rows.append(["total", result["instances"], sum(unit["by_name"] for unit in units), attributed,
                 figure(math.fsum(unit["attributed_mw"] for unit in units))]
                + [figure(total[f"{part}_mw"]) for part in PARTS]
                + [figure(100.0, 1), sum(unit["registers"]["count"] for unit in units)]
                + [figure(math.fsum(unit["registers"][f"{part}_mw"] for unit in units)) for part in PARTS[:3]])
    lines += rst_table(["unit", "cells", "by name", "attributed", "attributed mW", "internal mW", "switching mW",
                        "leakage mW", "total mW", "share %", "registers", "register internal mW",
                        "register switching mW", "register leakage mW"], rows)
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off run (TSV)")
    parser.add_argument("--netlist", required=True, help="final flat netlist of the same layout")
    parser.add_argument("--liberty", action="append", help=f"cell Liberty, repeatable (default {DEFAULT_LIBERTY})")
    parser.add_argument("--out-json", required=True, help="the breakdown as JSON")
    parser.add_argument("--out-rst", required=True, help="the breakdown as two RST tables")
    args = parser.parse_args()
    liberty = args.liberty or [DEFAULT_LIBERTY]

    for path in [args.instances, args.netlist] + liberty:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    try:
        cells = read_liberty(liberty)
        netlist = read_netlist(args.netlist)
        rows = read_instances(args.instances)
        result = breakdown(rows, netlist, cells)
    except InputError as error:
        fail(str(error))

    result = {"instances_file": args.instances, "netlist": args.netlist, "liberty": liberty, "method": METHOD,
              **result}
    try:
        with open(args.out_json, "w") as target:
            json.dump(result, target, indent=2)
            target.write("\n")
        write_rst(args.out_rst, result, args.instances)
    except OSError as error:
        fail(f"{error.filename}: {error.strerror}")
    print(f"{result['design']}: {result['total']['total_mw']:.4f} mW over {result['instances']} instances, "
          f"{sum(unit['attributed'] for unit in result['units'].values())} cells attributed through the netlist")


if __name__ == "__main__":
    main()
