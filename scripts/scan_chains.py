#!/usr/bin/env python3
"""Trace the scan chains of a final layout and write their lengths for the shift bench."""

import argparse
import json
import re

from layout_files import DefError, connection_index, fail, read_def

# cells that pass the chain on, input to output, and whether they invert
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate\w+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]


def pass_cell(master):
    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
        if pattern.match(master):
            return input_pin, output_pin, inverts
    return None


def next_links(design, index, net, blocks):
    """scan inputs, block scan pins and scan_out ports that a net reaches through buffers"""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if re.match(r"scan_out\[\d+\]$", pin):
                    found.append(("port", pin, inverted))
                continue
            master = design["components"][inst]["master"]
            if master in blocks and re.match(r"scan_in\[\d+\]$", pin):
                found.append(("block", (inst, pin), inverted))
            elif pin == "SCD":
                found.append(("flop", inst, inverted))
            else:
                cell = pass_cell(master)
                if cell and pin == cell[0]:
                    output = index.get((inst, cell[1]))
                    if output:
                        pending.append((output, inverted != cell[2]))
    return found


def trace(design, blocks, chain):
    index = connection_index(design)
    port = f"scan_in[{chain}]"
    if port not in design["pins"]:
        fail(f"{design['path']}: no port {port}")
    net = design["pins"][port]["net"]
    length = 0
    inverted = False
    visited = set()
    while True:
        links = next_links(design, index, net, blocks)
        if len(links) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in links) or "nothing"
            fail(f"{design['path']}: chain {chain} breaks after {length} flops: net {net} reaches {where}")
        kind, name, flip = links[0]
        inverted = inverted != flip
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"{design['path']}: chain {chain} ends at {name}")
            return length, inverted
        if kind == "flop":
            if name in visited:
                fail(f"{design['path']}: chain {chain} loops at {name}")
            visited.add(name)
            length += 1
            output = index.get((name, "Q"))
        else:
            inst, pin = name
            block_chain = int(re.search(r"\d+", pin).group())
            block = blocks[design["components"][inst]["master"]]
            block_length, block_inverted = block[block_chain]
            length += block_length
            inverted = inverted != block_inverted
            output = index.get((inst, f"scan_out[{block_chain}]"))
        if not output:
            fail(f"{design['path']}: chain {chain} ends unconnected after {length} flops")
        net = output


def chains_of(design, blocks):
    count = 0
    while f"scan_in[{count}]" in design["pins"]:
        count += 1
    if count == 0:
        fail(f"{design['path']}: no scan_in ports")
    return [trace(design, blocks, chain) for chain in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a hardened block placed in this layout, with its own final DEF")
    parser.add_argument("--plusargs", required=True, help="plusargs file for the shift bench")
    parser.add_argument("--summary", required=True, help="lengths as JSON")
    args = parser.parse_args()

    try:
        blocks = {}
        for entry in args.block:
            master, path = entry.split("=", 1)
            block = read_def(path)
            blocks[master] = chains_of(block, {})
            for chain, (length, inverted) in enumerate(blocks[master]):
                print(f"{master} chain {chain}: {length} flops{', inverted' if inverted else ''}")
        design = read_def(args.def_file)
        chains = chains_of(design, blocks)
    except DefError as error:
        fail(str(error))

    flops = sum(1 for c in design["components"].values() if c["master"].startswith("sg13g2_sdf"))
    in_chains = sum(length for length, _ in chains) - sum(
        sum(length for length, _ in blocks[c["master"]])
        for c in design["components"].values() if c["master"] in blocks)
    for chain, (length, inverted) in enumerate(chains):
        print(f"{design['name']} chain {chain}: {length} flops{', inverted' if inverted else ''}")
    if in_chains != flops:
        fail(f"{args.def_file}: the chains hold {in_chains} of its {flops} scan flops")

    with open(args.plusargs, "w") as out:
        out.write(f"+chains={len(chains)}\n")
        for chain, (length, inverted) in enumerate(chains):
            out.write(f"+length{chain}={length}\n+invert{chain}={int(inverted)}\n")
    with open(args.summary, "w") as out:
        json.dump({"design": design["name"], "def": args.def_file, "scan_flops": flops,
                   "chains": [{"length": length, "inverted": inverted} for length, inverted in chains]},
                  out, indent=1)


if __name__ == "__main__":
    main()
