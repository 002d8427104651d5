#!/usr/bin/env python3
"""Equivalence of a level's last netlist with its RTL, by eqcheck.

Writes the reference (gatesyn ref, scan outputs removed), a copy of the
netlist without the scan outputs, and the job file into
<build>/eqcheck/in, then runs eqcheck in <build>/eqcheck. eqcheck refuses
paths through symbolic links and inputs in its working folder, so the
folder is the real one and the inputs lie one folder below it.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

PDK_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LIBERTY = [
    os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(PDK_REF, "sg13g2_sram", "lib", "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
]


def design_files(level):
    description = "design.json" if level == "ferdinand_nfc" else f"designs/{level}.json"
    with open(description) as handle:
        return json.load(handle)["files"]


def strip_ports(netlist, ports):
    """The netlist without the named output ports; what drove them stays as wires."""
    text = open(netlist).read()
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[: header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;",
                              lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output {port} in {netlist}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-outputs", default="scan_out")
    parser.add_argument("--budget", default="600")
    args = parser.parse_args()

    work = os.path.join(os.path.realpath(args.build), "eqcheck")
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    libraries = []
    for library in LIBERTY:
        copy = os.path.join(inputs, os.path.basename(library))
        shutil.copyfile(os.path.realpath(library), copy)
        libraries.append(copy)

    scan_outputs = args.scan_outputs.split()
    command = ["gatesyn", "ref", "--top", args.level, "-o", os.path.join(inputs, "reference.v"),
               "--findings", os.path.join(work, "reference.findings")]
    for library in libraries:
        command += ["--lib", library]
    for port in scan_outputs:
        command += ["--remove-port", port]
    command += design_files(args.level)
    subprocess.run(command, check=True)

    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(strip_ports(args.netlist, scan_outputs))

    stages = os.path.join(os.path.realpath(args.build), "stages")
    hints = []
    if os.path.isdir(stages):
        shutil.copytree(stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    clocks = ", ".join(f"'{clock}'" for clock in args.clocks.split())
    library_list = ", ".join(f"'in/{os.path.basename(library)}'" for library in libraries)
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: [{library_list}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        # Several clocks: glitches and crossings are left to sign-off
        "control_rule: off",
        f"constants: {{{args.scan_enable}: 0}}",
        f"hints: [{', '.join(repr(hint) for hint in hints)}]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdicts = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
                4: "job, library or reference refused", 5: "could not run"}
    print(f"eqcheck {args.level}: {verdicts.get(result.returncode, 'exit ' + str(result.returncode))}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
