#!/usr/bin/env python3

import argparse
import re
import sys

TARGET_UTILIZATION = 0.52
FINAL_TOLERANCE = 0.02
TILE_CHANNEL = 25.0
CHAINS = 2
SIGNAL_TOP_LAYER = "Metal4"
SUPPLY_LAYER = {"mbf_tile": "Metal5", "mbf_top": "TopMetal1"}
UNUSED_LAYERS = {"mbf_top": ["TopMetal2"]}

# pin side of each top port, first match wins
TOP_PIN_SIDES = [
    (r"smp_", "west"),
    (r"out_", "east"),
    (r"s_axi_|trig_|reg_phase$|clk$|rst_n$|reg_rst_n$", "north"),
    (r"scan_|test_mode$", "south"),
]


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = words[1]
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["PIN"]:
                    pin = words[1]
                elif name and words[:1] == ["DIRECTION"]:
                    masters[name]["pins"][pin] = words[1]
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (PLACED|FIXED|UNPLACED)"
                          r"(?: \( (-?\d+) (-?\d+) \) (\S+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = {
                "master": master, "status": status,
                "x": float(x or 0) / units, "y": float(y or 0) / units, "orient": orient}

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[match.group(1)] = {
            "net": match.group(2), "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None}

    nets = {}
    routed_layers = set()
    for entry in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        connections = entry.split("+")[0]
        nets[match.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section("SPECIALNETS")))
    blockages = [[float(v) / units for v in box] for box in re.findall(
        r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"), re.S)]
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "special_layers": special_layers,
            "blockages": blockages}


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(pin, die):
    left, bottom, right, top = die
    distances = {"west": pin["x"] - left, "east": right - pin["x"],
                 "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(distances, key=distances.get)


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def check_utilization(check, design, masters, settings, stage):
    left, bottom, right, top = design["core"]
    core = (right - left) * (top - bottom)
    cells = 0.0
    blocks = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"] == "BLOCK":
            blocks += width * height
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += width * height
    utilization = (cells + blocks) / core
    if stage == "final":
        low, high = TARGET_UTILIZATION - FINAL_TOLERANCE, TARGET_UTILIZATION + FINAL_TOLERANCE
    else:
        # placed, the cells lie between the scan-swapped netlist, less the
        # synthesis buffers that placement removes, and the final target
        low, high = float(settings["SCAN_UTILIZATION"]) - FINAL_TOLERANCE, TARGET_UTILIZATION
    check.expect(low <= utilization <= high,
                 f"utilization {utilization:.1%} ({cells:.0f} um2 of cells, {blocks:.0f} um2 of blocks), "
                 f"{stage} band {low:.1%} to {high:.1%}")


def check_pins(check, design, level):
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(f"pin {name} is not placed")
            continue
        side = pin_side(pin, design["die"])
        if level == "mbf_tile":
            wanted = "north"
        else:
            base = re.sub(r"\[\d+\]$", "", name)
            wanted = next((edge for pattern, edge in TOP_PIN_SIDES if re.match(pattern, base)), None)
        if side != wanted:
            wrong.append(f"pin {name} is on the {side} edge, not the {wanted}")
    for message in wrong:
        check.expect(False, message)
    if not wrong:
        check.expect(True, "every signal pin on its edge")


def check_layers(check, design, settings, level):
    check.expect(settings.get("MAX_ROUTING_LAYER") == SIGNAL_TOP_LAYER,
                 f"flow routes signals up to {settings.get('MAX_ROUTING_LAYER')}, limit {SIGNAL_TOP_LAYER}")
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    above = set(order[order.index(SIGNAL_TOP_LAYER) + 1:])
    check.expect(not design["routed_layers"] & above,
                 f"no signal wires above {SIGNAL_TOP_LAYER} "
                 f"(found {', '.join(sorted(design['routed_layers'] & above)) or 'none'})")
    supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    check.expect(supply_pins == {SUPPLY_LAYER[level]},
                 f"supply pins on {', '.join(sorted(supply_pins)) or 'nothing'}, wanted {SUPPLY_LAYER[level]}")
    for layer in UNUSED_LAYERS.get(level, []):
        check.expect(layer not in design["special_layers"] | design["routed_layers"], f"{layer} left unused")


def check_macros(check, design, masters):
    components = design["components"]
    tiles = sorted((c for n, c in components.items() if masters[c["master"]]["class"] == "BLOCK"
                    and c["master"] == "mbf_tile"), key=lambda c: c["x"])
    check.expect(len(tiles) == 4, f"{len(tiles)} tiles placed")
    check.expect(len({c["orient"] for c in tiles}) == 1 and len({c["y"] for c in tiles}) == 1,
                 "tiles in one row, in one orientation")
    core_bottom = design["core"][1]
    check.expect(all(abs(c["y"] - core_bottom) < 1.0 for c in tiles), "tiles on the south edge of the core")

    channels = []
    for west, east in zip(tiles, tiles[1:]):
        west_box, east_box = box_of(west, masters), box_of(east, masters)
        channel = (west_box[2], west_box[1], east_box[0], west_box[3])
        channels.append(channel)
        width = channel[2] - channel[0]
        check.expect(0 < width <= TILE_CHANNEL, f"channel of {width:.2f} um between tiles, at most {TILE_CHANNEL}")
        covered = any(b[0] <= channel[0] + 0.01 and b[2] >= channel[2] - 0.01 and
                      b[1] <= channel[1] + 0.01 and b[3] >= channel[3] - 0.01 for b in design["blockages"])
        check.expect(covered, f"placement blockage over the channel at x {channel[0]:.2f}")
    intruders = [name for name, c in components.items()
                 if masters[c["master"]]["class"] != "BLOCK" and c["status"] != "UNPLACED"
                 and any(overlaps(box_of(c, masters), channel) for channel in channels)]
    check.expect(not intruders, f"channels plain ({len(intruders)} cells inside)")

    banks = {}
    for name, component in components.items():
        match = re.search(r"(?:^|[./])u_bank(\d)(?:[./]|$)", name)
        if match and masters[component["master"]]["class"] == "BLOCK":
            banks[int(match.group(1))] = component
    check.expect(sorted(banks) == list(range(8)), f"{len(banks)} banks found")
    lower = [banks[n] for n in banks if n % 2 == 0]
    upper = [banks[n] for n in banks if n % 2 == 1]
    check.expect(all(b["orient"] == "FS" for b in lower), "lower banks mirrored, pins up")
    check.expect(all(b["orient"] == "N" for b in upper), "upper banks unmirrored, pins down")
    if lower and upper:
        check.expect(max(b["y"] for b in lower) < min(b["y"] for b in upper), "lower banks below upper banks")

    macros = [c for c in components.values() if masters[c["master"]]["class"] == "BLOCK"]
    clashes = sum(overlaps(box_of(a, masters), box_of(b, masters))
                  for i, a in enumerate(macros) for b in macros[i + 1:])
    check.expect(clashes == 0, f"macros apart ({clashes} overlaps)")


def check_scan(check, design, masters):
    components = design["components"]
    flops = {name for name, c in components.items() if re.match(r"sg13g2_s?df", c["master"])}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("sg13g2_sdf"))
    check.expect(not plain, f"every flop a scan flop ({len(plain)} plain, such as {plain[:1]})")

    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    # repair may put buffers, inverter pairs and delay cells on a chain
    def through(net, seen, inverted=False):
        yield net, inverted
        for inst, pin in loads.get(net, []):
            master = components.get(inst, {}).get("master", "")
            if inst in seen or not re.match(r"sg13g2_(buf|inv|dlygate)", master):
                continue
            seen.add(inst)
            output = net_of.get((inst, "Y" if "_inv_" in master else "X"))
            if output:
                yield from through(output, seen, inverted != ("_inv_" in master))

    def next_flop(net):
        for reached, inverted in through(net, set()):
            for inst, pin in loads.get(reached, []):
                if pin == "SCD" and inst in flops and not inverted:
                    return inst
        return None

    def reaches_port(net, port):
        return any(("PIN", port) in loads.get(reached, []) and not inverted
                   for reached, inverted in through(net, set()))

    on_chain = set()
    chains = 0
    for index in range(10):
        port = f"scan_in[{index}]"
        if port not in design["pins"]:
            break
        flop = next_flop(design["pins"][port]["net"])
        if flop is None:
            continue
        length = 0
        ended = False
        while flop and flop not in on_chain:
            on_chain.add(flop)
            length += 1
            output = net_of.get((flop, "Q"))
            if output and reaches_port(output, f"scan_out[{index}]"):
                ended = True
                first_stage = re.search(r"[./]stage1(\[\d+\])?(\$|$)", flop)
                check.expect(not first_stage, f"chain {index} does not end on a synchronizer's first stage")
                break
            flop = next_flop(output) if output else None
        check.expect(ended, f"chain {index}: {length} flops from {port} to scan_out[{index}]")
        chains += ended
    check.expect(chains == CHAINS, f"{chains} scan chains, wanted {CHAINS}")
    loose = sorted(flops - on_chain)
    check.expect(not loose, f"every flop on a chain ({len(loose)} off, such as {loose[:1]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=["mbf_tile", "mbf_top"], required=True)
    parser.add_argument("--config", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if missing:
        sys.exit(f"check_floorplan.py: no LEF for {', '.join(missing[:3])}")

    core = re.findall(r"-?\d+(?:\.\d+)?", settings.get("CORE_AREA", ""))
    if len(core) != 4:
        sys.exit("check_floorplan.py: the settings give no CORE_AREA")
    design["core"] = [float(v) for v in core]

    check = Check()
    check_utilization(check, design, masters, settings, args.stage)
    check_pins(check, design, args.level)
    check_layers(check, design, settings, args.level)
    if args.level == "mbf_top":
        check_macros(check, design, masters)
    check_scan(check, design, masters)

    if check.failures:
        print(f"{len(check.failures)} of the floorplan and scan checks failed")
        sys.exit(1)
    print("floorplan and scan checks passed")


if __name__ == "__main__":
    main()
