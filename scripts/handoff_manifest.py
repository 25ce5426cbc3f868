#!/usr/bin/env python3
"""Manifest of the hand-off package: every file's contents, size, SHA-256, commit and the session that wrote it."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = "ihp-sg13g2"
LEVELS = ("mbf_tile", "mbf_top")
MODES = ("func", "shift")
CORNERS = {"slow": "slow, 1.08 V, 125 C, maximum RC", "typ": "typical, 1.2 V, 25 C, nominal RC",
           "fast": "fast, 1.32 V, -40 C, minimum RC"}
# the top's flow variants that are ECOs: name, what it changes, the release whose routed top it changes and
# that top's flow variant
ECOS = {"eco1": ("ECO 1", "adds the ``WORDS_DROPPED`` register", "1.0", "base"),
        "eco2": ("ECO 2", "reroutes about 50 nets for antenna margin, on the metal layers alone", "1.1", "eco1"),
        "lp": ("the low-power tile", "takes the tile's new views and layout, with every cell and wire of the top "
               "as it was", "1.2", "eco2"),
        "eco3": ("ECO 3", "ECO 3 changes in its reset networks alone, with the core and divider synchronizers "
                 "moved beside the reset pins", "1.3", "lp")}
# the tile's flow variants besides base, with the release that made each
TILES = {"lp": "1.3", "g120": "1.5"}
# speed grades, laid out afresh at both levels by flow variants of their own: variant, clock and release
GRADES = {"g120": ("120 MHz", "1.5")}
# tops laid out afresh over an earlier tile: name, what it changes and the release whose top it changes
FRESH = {"eco4": ("ECO 4", "mends four faults of the feeder, setup, compounding, register interface and clock and "
                  "reset unit", "1.4")}
COLUMNS = ("level", "file", "contents", "mode", "corner", "bytes", "sha256", "commit", "written_by", "written_at",
           "signoff")


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def git(*words):
    try:
        return subprocess.run(["git", "-C", ROOT, *words], check=True, capture_output=True,
                              text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(words)}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected(level, timing, extracted):
    """(file, contents, mode, corner, source, session, marker) for each file of a level's folder"""
    merged = "the tile and the memories" if level == "mbf_top" else "the cells"
    files = [
        (f"{level}.gds", f"layout, with {merged} merged in", "", "", "6_final.gds", "6_1_merge", b"\x00\x06\x00\x02"),
        (f"{level}.lef", "abstract view: outline, pins and obstructions", "", "", f"{level}.lef", "6_9_views_typ",
         f"MACRO {level}"),
        (f"{level}.v", "final netlist, every cell with a signal pin, antenna diodes included", "", "",
         f"{level}_final.v", "6_10_netlists", f"module {level} ("),
        (f"{level}_sim.v", "netlist for simulation, without fill, decap, tap and antenna-diode cells", "", "",
         f"{level}_sim.v", "6_10_netlists", f"module {level} ("),
    ]
    for mode in MODES:
        files.append((f"{level}.{mode}.sdc", f"constraints of the {mode} mode, port budgets placed on the layout",
                      mode, "slow", f"{level}.{mode}.sdc", f"6_11_sdc_{mode}", "create_clock"))
    for corner in CORNERS:
        files.append((f"{level}_{corner}.lib", "timing view, both modes", "", corner, f"{level}_{corner}.lib",
                      f"6_9_views_{corner}", f"library ({level}_{corner})"))
    for corner in CORNERS:
        files.append((f"{level}_{corner}.spef", "parasitics of the routed nets", "", corner, f"{level}_{corner}.spef",
                      "6_9_extract" if extracted else f"6_9_views_{corner}", f'*DESIGN "{level}"'))
    if timing:
        files.append((f"{level}_supply.v", "final netlist with the supply pins of every cell, memory and tile, and "
                      "the supply ports", "", "", f"{level}_supply.v", "6_10_netlists", "inout VDD;"))
        for corner in CORNERS:
            files.append((f"{level}_{corner}.sdf", "delays and timing checks from the parasitics of the same corner",
                          "", corner, f"{level}_{corner}.sdf", f"6_12_sdf_{corner}", f'(DESIGN "{level}")'))
    return files


def session_of(logs, session):
    path = os.path.join(logs, f"{session}.log")
    if not os.path.isfile(path):
        fail(f"{path}: no log of the session that writes this file")
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return session, stamp.strftime("%Y-%m-%d %H:%M UTC")


def read_signoff(folder, runs):
    reports = {}
    if not folder:
        return reports
    for level, run in runs.items():
        path = os.path.join(folder, run, "report.json")
        if not os.path.isfile(path):
            continue
        try:
            with open(path) as source:
                report = json.load(source)
        except ValueError as error:
            fail(f"{path}: {error}")
        if "inputs" not in report or "verdict" not in report:
            fail(f"{path}: no inputs or verdict")
        reports[level] = {"run": run, "path": os.path.relpath(path, ROOT), "verdict": report["verdict"],
                          "inputs": report["inputs"]}
    return reports


def judged(reports, key, digest):
    """what each sign-off run says of the file whose input name ends in key"""
    words = []
    for report in reports.values():
        run = report["run"]
        for name, value in report["inputs"].items():
            if name == key or name.endswith("/" + key):
                words.append(f"same as {run}'s input" if value == digest else f"differs from {run}'s input")
    return ", ".join(words)


def check_file(path, marker):
    size = os.path.getsize(path)
    if size == 0:
        fail(f"{path}: empty")
    with open(path, "rb") as source:
        head = source.read(1 << 20 if path.endswith((".lef", "_supply.v")) else 4096)
    if isinstance(marker, bytes):
        if not head.startswith(marker):
            fail(f"{path}: does not begin as its kind of file does")
    elif marker.encode() not in head:
        fail(f"{path}: '{marker}' not found near its start")
    return size


def collect(package, flow, variants, reports, commit, timing):
    if not os.path.isdir(package):
        fail(f"{package}: missing")
    extra = sorted(set(os.listdir(package)) - set(LEVELS) - {"MANIFEST.rst", "MANIFEST.csv"})
    if extra:
        fail(f"{package}: files that the package does not list: {', '.join(extra)}")
    rows = []
    layouts = {}
    for level in LEVELS:
        folder = os.path.join(package, level)
        variant = variants[level]
        results = os.path.join(flow, "results", PLATFORM, level, variant)
        logs = os.path.join(flow, "logs", PLATFORM, level, variant)
        files = expected(level, timing, os.path.isfile(os.path.join(logs, "6_9_extract.log")))

        if not os.path.isdir(folder):
            fail(f"{folder}: missing")
        extra = sorted(set(os.listdir(folder)) - {name for name, *_ in files})
        if extra:
            fail(f"{folder}: files that the package does not list: {', '.join(extra)}")

        for name, contents, mode, corner, source, session, marker in files:
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                fail(f"{path}: missing")
            size = check_file(path, marker)
            digest = sha256(path)

            origin = os.path.join(results, source)
            key = f"results/{PLATFORM}/{level}/{variant}/{source}"
            file_commit = commit
            written_by, written_at = session_of(logs, session)
            if not os.path.isfile(origin) or sha256(origin) != digest:
                fail(f"{path}: not the same as {origin}")

            rows.append({"level": level, "file": f"{level}/{name}", "contents": contents, "mode": mode,
                         "corner": corner, "bytes": size, "sha256": digest, "commit": file_commit,
                         "written_by": written_by, "written_at": written_at,
                         "signoff": judged(reports, key, digest)})

        definition = os.path.join(results, "6_final.def")
        if not os.path.isfile(definition):
            fail(f"{definition}: missing")
        digest = sha256(definition)
        layouts[level] = (digest, judged(reports, f"results/{PLATFORM}/{level}/{variant}/6_final.def", digest))
    return rows, layouts


def eco_start(flow, reports, variant):
    """the final DEF of the routed top that the ECO changed"""
    start = ECOS[variant][3]
    definition = os.path.join(flow, "results", PLATFORM, "mbf_top", start, "6_final.def")
    if not os.path.isfile(definition):
        fail(f"{definition}: missing")
    digest = sha256(definition)
    return digest, judged(reports, f"results/{PLATFORM}/mbf_top/{start}/6_final.def", digest)


def check_tile_use(flow, variants):
    """the top's GDS and views must come after the tile's files that they read"""
    tile = os.path.join(flow, "results", PLATFORM, "mbf_tile", variants["mbf_tile"])
    top = os.path.join(flow, "results", PLATFORM, "mbf_top", variants["mbf_top"])
    logs = os.path.join(flow, "logs", PLATFORM, "mbf_top", variants["mbf_top"])
    if os.path.getmtime(os.path.join(top, "6_final.gds")) < os.path.getmtime(os.path.join(tile, "6_final.gds")):
        fail("the top's GDS is older than the tile's, which it merges")
    for corner in CORNERS:
        view = os.path.join(tile, f"mbf_tile_{corner}.lib")
        log = os.path.join(logs, f"6_9_views_{corner}.log")
        if not os.path.isfile(log):
            fail(f"{log}: no log of the top's views at {corner}")
        with open(log) as source:
            read = re.findall(rf"^read (\S+/mbf_tile_{corner}\.lib) ", source.read(), re.M)
        if [os.path.realpath(path) for path in read] != [os.path.realpath(view)]:
            fail(f"{log}: the top's views at {corner} did not read {view}")
        if os.path.getmtime(log) < os.path.getmtime(view):
            fail(f"{log}: the top's views at {corner} are older than the tile's view that they read")


def write_csv(path, rows):
    with open(path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)


def cell(text):
    return str(text).replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`") or " "


def write_rst(path, rows, layouts, reports, commit, flow, release, variants, runs, start, timing):
    today = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    title = f"Timisoara-MBF release {release} hand-off manifest"
    lines = [
        title,
        "=" * len(title),
        "",
        f"This package holds release {release} of Timisoara-MBF, the diverging-wave micro-beamformer block in "
        "IHP SG13G2, with the patch tile ``mbf_tile`` and the top ``mbf_top`` as laid out and extracted for the chip.",
        f"It was collected from the checkout at ``{commit}`` on {today}, with the layout results of "
        f"``{os.path.relpath(flow, ROOT)}``.",
        "This file and MANIFEST.csv were written by ``scripts/handoff_manifest.py``, and the package is built anew "
        "each time.",
        "",
    ]
    if variants["mbf_top"] in GRADES:
        clock, _ = GRADES[variants["mbf_top"]]
        lines += [
            f"Release {release} is the {clock} grade of the block, laid out at both levels by the grade's own flow "
            f"variants (``{variants['mbf_tile']}`` of the tile, ``{variants['mbf_top']}`` of the top) on release "
            "1.0's outlines, with release 1.4's pins and the tile's macro name.",
            "",
        ]
    elif variants["mbf_top"] in FRESH:
        eco, change, base = FRESH[variants["mbf_top"]]
        lines += [
            f"The tile of release {release} is the low-power tile of release {TILES[variants['mbf_tile']]}, laid out "
            f"as the tile's flow variant ``{variants['mbf_tile']}`` with release 1.0's outline, pins and macro name.",
            f"The top of release {release} is release {base}'s top with {eco}, which {change}, laid out afresh as the "
            f"flow variant ``{variants['mbf_top']}`` on release {base}'s outline, pins and pin order.",
            "",
        ]
    elif variants["mbf_tile"] in TILES:
        eco, change, base, _ = ECOS[variants["mbf_top"]]
        lines += [
            f"The tile of release {release} is the low-power tile of release {TILES[variants['mbf_tile']]}, laid out "
            f"as the tile's flow variant ``{variants['mbf_tile']}`` with release 1.0's outline, pins and macro name.",
            f"The top of release {release} is the routed top of release {base}, which {change}.",
            "",
        ]
    elif variants["mbf_top"] in ECOS:
        eco, change, base, _ = ECOS[variants["mbf_top"]]
        lines += [
            f"The top of release {release} is the routed top of release {base} with {eco}, which {change}.",
            f"{eco} is laid out as the flow variant ``{variants['mbf_top']}`` and leaves the tile unchanged, "
            f"so ``mbf_tile/`` holds the tile of release {base}.",
            "",
        ]
    lines += [
        "A session is the layout step whose log carries that name, and its date is that of the log.",
        "The views sessions write one corner each, and the typical one also writes the LEF.",
        "The Liberty views were written with ``scan_en`` and ``test_mode`` free, so they serve both modes.",
        "The sign-off column compares each file with the inputs that the sign-off runs recorded.",
        "",
    ]
    for level in LEVELS:
        title = f"``{level}``"
        lines += [title, "-" * len(title), ""]
        digest, verdict = layouts[level]
        if level in reports:
            lines.append(f"Sign-off report ``{reports[level]['path']}``, verdict {reports[level]['verdict']}.")
        else:
            lines.append(f"No report of the sign-off run ``{runs[level]}`` was given, so no file was compared "
                         "with one.")
        lines.append(f"The final DEF of the layout has the SHA-256 ``{digest}``"
                     + (f" ({verdict})." if verdict else "."))
        if level == "mbf_top" and start:
            eco, _, base, _ = ECOS[variants[level]]
            made = "It was read again from" if variants[level] == "lp" else f"{eco} was made on"
            lines.append(f"{made} the final DEF of release {base}'s top, whose SHA-256 is ``{start[0]}``"
                         + (f" ({start[1]})." if start[1] else "."))
        if level == "mbf_top":
            lines += [
                "The top instantiates ``mbf_tile`` four times.",
                "Its GDS holds the tile's layout, and its LEF and Liberty views stand alone.",
                "Timing from the top's netlist and parasitics also needs the tile's Liberty view at the same corner, "
                "and simulation the tile's simulation netlist.",
                "Those are the files of ``mbf_tile/`` above and are not repeated here.",
            ]
            if timing:
                lines += [
                    "The top's SDF times each tile at its pins, as its Liberty view does.",
                    "A simulation of the top with the tile's netlist takes the tile's SDF on each tile instance.",
                ]
        lines += ["", ".. list-table::", "   :header-rows: 1", ""]
        header = ("file", "contents", "mode", "corner", "bytes", "SHA-256", "commit", "written by", "sign-off")
        lines.append("   * - " + header[0])
        lines += [f"     - {word}" for word in header[1:]]
        for row in (row for row in rows if row["level"] == level):
            written = row["written_by"] + (f", {row['written_at']}" if row["written_at"] else "")
            values = (f"``{row['file']}``", row["contents"], row["mode"], CORNERS.get(row["corner"], ""),
                      f"{row['bytes']:,}", f"``{row['sha256']}``", row["commit"], written, row["signoff"])
            lines.append(f"   * - {values[0]}")
            lines += [f"     - {cell(value) if not str(value).startswith('``') else value}" for value in values[1:]]
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("package", help="the hand-off folder, with one folder for each level")
    parser.add_argument("--release", required=True, help="the release that the package holds, such as 1.1")
    parser.add_argument("--flow", required=True, help="the layout's work folder, with results and logs")
    parser.add_argument("--top-variant", default="base",
                        help=f"the top's flow variant: base, an ECO or the top over the low-power tile ({', '.join(ECOS)}), "
                        f"a speed grade ({', '.join(GRADES)}) or a top laid out afresh ({', '.join(FRESH)})")
    parser.add_argument("--tile-variant", default="base", help=f"the tile's flow variant: base or {', '.join(TILES)}")
    parser.add_argument("--timing", action="store_true",
                        help="the package also holds each level's netlist with supplies and its SDF")
    parser.add_argument("--signoff", help="the folder of the sign-off runs, with RUN/report.json")
    parser.add_argument("--tile-run", default="mbf_tile", help="the tile's sign-off run in that folder")
    parser.add_argument("--top-run", default="mbf_top", help="the top's sign-off run in that folder")
    args = parser.parse_args()
    if args.top_variant != "base" and not any(args.top_variant in known for known in (ECOS, GRADES, FRESH)):
        fail(f"{args.top_variant}: neither base nor a known ECO of the top")
    if args.tile_variant != "base" and args.tile_variant not in TILES:
        fail(f"{args.tile_variant}: neither base nor a known variant of the tile")

    flow = os.path.abspath(args.flow)
    variants = {"mbf_tile": args.tile_variant, "mbf_top": args.top_variant}
    runs = {"mbf_tile": args.tile_run, "mbf_top": args.top_run}
    commit = git("describe", "--always", "--dirty")
    reports = read_signoff(args.signoff, runs)
    rows, layouts = collect(args.package, flow, variants, reports, commit, args.timing)
    start = eco_start(flow, reports, args.top_variant) if args.top_variant in ECOS else None
    check_tile_use(flow, variants)
    write_csv(os.path.join(args.package, "MANIFEST.csv"), rows)
    write_rst(os.path.join(args.package, "MANIFEST.rst"), rows, layouts, reports, commit, flow, args.release,
              variants, runs, start, args.timing)
    print(f"manifest of release {args.release}, {len(rows)} files in {args.package}, checkout {commit}")


if __name__ == "__main__":
    main()
