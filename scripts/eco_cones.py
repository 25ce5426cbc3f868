#!/usr/bin/env python3
"""Fan-in cones of an ECO's registers, taken from the resynthesized netlist.

Writes a Tcl file that the ECO's layout script sources. Each register listed
in the register file gets the combinational cone of its D input, traced back
to register outputs, ports, macro outputs and constants. Buffers are taken as
wires, because the layout's repair buffers the new nets again.
"""

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|s?dfrbpq|dllr|dlhq|dlhr|dlhrq|dllrq|sdfbbp|dfrbpq|slgcp|lgcp)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def lef_outputs(paths):
    """Output pins of every cell in the LEF files."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Ports and cell instances of a flat gate-level module."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            direction, _, high, low, names = match.groups()
            for name in names.split(","):
                name = identifier(name)
                if high is None:
                    bits = [name]
                else:
                    first, last = int(high), int(low)
                    step = -1 if first > last else 1
                    bits = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
                if direction == "input":
                    inputs.update(bits)
            continue
        if head in ("wire", "reg", "assign"):
            if head == "assign":
                raise SystemExit(f"eco_cones: assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: cannot read statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", connections):
            net = identifier(net)
            if net:
                pins[pin] = net
        instances[identifier(name)] = (master, pins)
    return inputs, instances


def expand(pattern):
    """u_regs.s_axi_rdata[0:15] stands for bits 0 to 15."""
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", pattern)
    if not match:
        return [pattern]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_registers(path):
    """Lines of 'new REGISTER REFERENCE' or 'changed REGISTER'; # starts a comment."""
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "new" and len(words) == 3:
            registers, references = expand(words[1]), expand(words[2])
            if len(registers) != len(references):
                raise SystemExit(f"{path}:{number}: register and reference differ in width")
            entries += [("new", register, reference) for register, reference in zip(registers, references)]
        elif words[0] == "changed" and len(words) == 2:
            entries += [("changed", register, "") for register in expand(words[1])]
        else:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
    return entries


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    inputs, instances = read_netlist(args.netlist)

    driver = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            raise SystemExit(f"eco_cones: no LEF for {master} ({name})")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    # register instances by their output net, as the register file names them
    by_output = {}
    for name, (master, pins) in instances.items():
        if SEQUENTIAL.match(master) and "Q" in pins:
            by_output[pins["Q"]] = name

    cells = {}
    boundary = {}

    def source(net):
        """The cone's view of a net: a boundary or an internal net, buffers passed through."""
        while True:
            if net in ("1'b0", "1'h0"):
                return ("const", "0")
            if net in ("1'b1", "1'h1"):
                return ("const", "1")
            if net in inputs:
                return ("port", net)
            if net not in driver:
                raise SystemExit(f"eco_cones: net {net} has no driver")
            name, pin = driver[net]
            master, pins = instances[name]
            if BUFFER.match(master):
                net = pins["A"]
                continue
            if SEQUENTIAL.match(master):
                return ("reg", name, pin)
            if not master.startswith("sg13g2_"):
                return ("pin", name, pin)
            return ("net", net)

    def take(net):
        kind = source(net)
        if kind[0] != "net":
            boundary[kind] = True
            return kind
        internal = kind[1]
        name, _ = driver[internal]
        if name not in cells:
            master, pins = instances[name]
            cells[name] = None
            connections = []
            for pin, pin_net in sorted(pins.items()):
                if pin in outputs[master]:
                    connections.append((pin, ("net", pin_net)))
                else:
                    connections.append((pin, take(pin_net)))
            cells[name] = (master, connections)
        return kind

    registers = []
    for kind, register, reference in read_registers(args.registers):
        candidates = [name for name in instances
                      if name.startswith(register + "$") and SEQUENTIAL.match(instances[name][0])]
        if len(candidates) != 1:
            raise SystemExit(f"eco_cones: {register} matches {len(candidates)} registers in {args.netlist}")
        name = candidates[0]
        master, pins = instances[name]
        registers.append((kind, name, master, pins["Q"], take(pins["D"]), reference))

    def token(value):
        return tcl_word(" ".join(tcl_word(part) for part in value))

    lines = [f"# generated by scripts/eco_cones.py from {args.netlist} and {args.registers}"]
    lines.append("set eco_registers {")
    for kind, name, master, output, data, reference in registers:
        lines.append("  " + " ".join([kind, tcl_word(name), master, tcl_word(output), token(data), tcl_word(reference)]))
    lines.append("}")
    lines.append("set eco_cells {")
    for name, (master, connections) in cells.items():
        pins = " ".join(f"{pin} {token(value)}" for pin, value in connections)
        lines.append(f"  {tcl_word(name)} {master} {{{pins}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    kinds = {}
    for item in boundary:
        kinds[item[0]] = kinds.get(item[0], 0) + 1
    print(f"eco_cones: {len(registers)} registers, {len(cells)} cells in their cones, "
          f"boundary {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
