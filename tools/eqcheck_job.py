#!/usr/bin/env python3
"""Prove a netlist of mbf_tile or mbf_top equal to the RTL with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBRARIES = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib",
]

# ports that scan stitching changes, left out on both sides
SCAN_OUTPUTS = ["scan_out"]


def netlist_without_ports(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        sys.exit(f"module {top} not found in the netlist")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";")
    header = body[:header_end]
    for port in ports:
        header = re.sub(rf"\s*,\s*\\?{port}\b\s*(?=[,)])", "", header, count=1)
        header = re.sub(rf"\(\s*\\?{port}\b\s*,\s*", "(", header, count=1)
    rest = body[header_end:]
    for port in ports:
        rest = re.sub(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){port}\s*;", rf"wire\1{port};", rest)
    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", choices=["mbf_tile", "mbf_top"])
    parser.add_argument("netlist")
    parser.add_argument("work", help="job folder; build/ is resolved to its real path")
    parser.add_argument("files", nargs="+", help="RTL sources")
    parser.add_argument("--hints", help="stage folder of the synthesis run that wrote the netlist")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--wall", type=int, default=1800, help="time budget in seconds")
    arguments = parser.parse_args()

    # eqcheck refuses links and inputs in its own folder
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # reference
    command = [os.environ.get("GATESYN", "gatesyn"), "ref", "--top", arguments.top, "--threads", "4"]
    for library in LIBRARIES:
        command += ["--lib", library]
    if arguments.top == "mbf_top":
        command += ["--blackbox", "mbf_tile"]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    for parameter in arguments.parameter:
        command += ["-G", parameter]
    command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "findings.txt")]
    command += [os.path.abspath(path) for path in arguments.files]
    subprocess.run(command, check=True)

    # candidate
    with open(arguments.netlist) as source:
        text = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist_without_ports(text, arguments.top, SCAN_OUTPUTS))

    hints = []
    if arguments.hints:
        shutil.copytree(os.path.realpath(arguments.hints), os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # scan_en low keeps the scan multiplexers and clock gate test pins out of the comparison
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in LIBRARIES) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "constants: {scan_en: 0}",
        f"hints: [{', '.join(repr(hint) for hint in hints)}]",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "threads: 4",
        f"budget_wall_s: {arguments.wall}",
    ]
    # the register clock is a gated copy of clk, which the pulse rule would count as a second clock
    if arguments.top == "mbf_top":
        job += ["control_rule: off", "reset: {rst_n: 0, reg_rst_n: 0}", "reset_cycles: 8"]
    else:
        job += ["reset: {rst_n: 0}", "reset_cycles: 4"]
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write("\n".join(job) + "\n")

    result = subprocess.run([os.environ.get("EQCHECK", "eqcheck"), "--config", "job.yaml"], cwd=work)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
