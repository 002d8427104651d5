#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist in Verilator.

Every chain of the level's chain report is shifted at once with scan_en and
test_mode high, from a random start state. Each scan output must give back
the bit that went into its scan input exactly the chain's length of cycles
earlier. Anything that stops the run is a failure.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
PDK_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIBERTY = os.path.join(PDK_REF, "sg13g2_sram", "lib", "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib")
CLOCK_GATE_MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_sim.v")

# Cycles shifted beyond the longest chain, each one compared on every chain
EXTRA_CYCLES = 256


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            lines = handle.read().splitlines()
        print("\n".join(lines[-30:]))
        fail(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")


def read_chains(report):
    """Chains of a report as {scan port index: length}."""
    if not os.path.exists(report):
        fail(f"no chain report {report}")
    chains = {}
    pattern = re.compile(r"^(\S+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s")
    in_table = False
    with open(report) as handle:
        for line in handle:
            if line.startswith("chain "):
                in_table = True
                continue
            if not in_table:
                continue
            if not line.strip():
                break
            match = pattern.match(line)
            if not match:
                fail(f"unreadable line in {report}: {line.rstrip()}")
            number, scan_in, scan_out, length = match.groups()
            if scan_in != scan_out:
                fail(f"{report}: chain {number} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
            if not length.isdigit():
                fail(f"{report}: chain {number} has no known length")
            chains[int(scan_in)] = int(length)
    if not chains:
        fail(f"no chains in {report}")
    return chains


def read_ports(netlist, module):
    """Ports of a module in a netlist as [(direction, name, width)]."""
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not start:
        fail(f"no module {module} in {netlist}")
    end = text.find(");", start.end())
    body = text[end:text.find("endmodule", end)]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", body, re.M):
        direction, _, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 0
        ports.append((direction, name, width))
    if not ports:
        fail(f"no ports found for {module} in {netlist}")
    return ports


def write_testbench(path, level, ports, chains, cycles):
    clocks = [name for direction, name, _ in ports if direction == "input" and name.startswith("clk_")]
    if "clk_core" not in clocks:
        fail(f"{level} has no clk_core port")
    scan_width = next((width for direction, name, width in ports if name == "scan_in"), None)
    if not scan_width:
        fail(f"{level} has no scan_in bus")
    missing = sorted(set(range(scan_width)) - set(chains))
    if missing:
        fail(f"scan_in bits {missing} of {level} have no chain in the report")

    # In shift mode the scan clock enters at clk_core. A channel sees it on
    # all four clock pins; at the top the clock mux must put it on the
    # clk_host tree, so clk_host stays low.
    connections = []
    for direction, name, width in ports:
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif name in clocks:
            value = "clock" if level != "ferdinand_nfc" or name == "clk_core" else "1'b0"
        elif name in ("test_mode", "scan_en"):
            value = "1'b1"
        elif name.startswith("rst_"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")

    indices = sorted(chains)
    lines = [
        "`timescale 1ns / 1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {len(indices)};",
        f"  localparam int CYCLES = {cycles};",
        f"  int port_of [CHAINS] = '{{{', '.join(str(index) for index in indices)}}};",
        "  int length [CHAINS];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "  bit sent [CHAINS][CYCLES];",
        "  logic clock = 1'b0;",
        f"  logic [{scan_width - 1}:0] scan_in = '0;",
        f"  wire [{scan_width - 1}:0] scan_out;",
        "",
        f"  {level} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  always #20 clock = ~clock;",
        "",
        "  initial begin",
        "    int failed;",
        "    int source;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (!$value$plusargs($sformatf(\"length%0d=%%d\", port_of[chain]), length[chain])) begin",
        "        $display(\"SCAN SHIFT FAIL: no length for chain %0d\", port_of[chain]);",
        "        $finish;",
        "      end",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        sent[chain][cycle] = 1'($urandom);",
        "        scan_in[port_of[chain]] = sent[chain][cycle];",
        "      end",
        "      @(posedge clock);",
        "      @(negedge clock);",
        "      // After the edge of this cycle the last element holds the bit",
        "      // that entered length - 1 cycles earlier",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        source = cycle - length[chain] + 1;",
        "        if (source >= 0) begin",
        "          compared[chain]++;",
        "          if (scan_out[port_of[chain]] !== sent[chain][source]) begin",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (compared[chain] == 0 || mismatches[chain] != 0) begin",
        "        failed++;",
        "      end",
        "      $display(\"chain %0d length %0d: %0d bits compared, %0d wrong\",",
        "               port_of[chain], length[chain], compared[chain], mismatches[chain]);",
        "    end",
        "    if (failed == 0) begin",
        "      $display(\"SCAN SHIFT PASS: %0d chains\", CHAINS);",
        "    end else begin",
        "      $display(\"SCAN SHIFT FAIL: %0d of %0d chains\", failed, CHAINS);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_case(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                key, value = line.split(None, 1)
                settings[key] = value
    return settings


def element_at(order_file, chain, position):
    if not os.path.exists(order_file):
        fail(f"no chain order {order_file}")
    with open(order_file) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == str(chain) and fields[1] == str(position):
                return fields[3]
    fail(f"no element {position} on chain {chain} in {order_file}")


def reconnect(netlist_text, instance, pin, net):
    """The netlist with one pin of one instance moved to another net."""
    head = re.search(r"(?:\\" + re.escape(instance) + r"|\b" + re.escape(instance) + r")\s*\(", netlist_text)
    if not head:
        fail(f"no instance {instance} in the netlist")
    end = netlist_text.find(");", head.end())
    statement = netlist_text[head.end():end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", statement)
    if count != 1:
        fail(f"instance {instance} has no pin {pin}")
    return netlist_text[:head.end()] + changed + netlist_text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="the build folder of all levels")
    parser.add_argument("--netlist", help="default: <build>/<level>/3_place.v")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST of a hardened block, for the top")
    parser.add_argument("--work", help="default: <build>/<level>/scan_shift")
    parser.add_argument("--case", help="a fault to put in, from tests/cases/scan")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    level_build = os.path.join(args.build, args.level)
    netlist = args.netlist or os.path.join(level_build, "3_place.v")
    report = os.path.join(level_build, "scan_chains.txt")
    work = args.work or os.path.join(level_build, "scan_shift")
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in [netlist, CELL_LIBERTY, SRAM_LIBERTY, CLOCK_GATE_MODEL]:
        if not os.path.exists(path):
            fail(f"missing {path}")
    blocks = []
    for item in args.block:
        name, _, path = item.partition("=")
        if not os.path.exists(path):
            fail(f"missing netlist {path} of {name}")
        blocks.append(path)

    chains = read_chains(report)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # A fault put in on purpose, to see the simulation fail
    netlists = [netlist] + blocks
    if args.case:
        case = read_case(args.case)
        chain = int(case["chain"])
        if chain not in chains:
            fail(f"{args.case}: no chain {chain}")
        if "length_offset" in case:
            chains[chain] += int(case["length_offset"])
            print(f"Case {os.path.basename(args.case)}: chain {chain} expected {chains[chain]} long")
        if "pin" in case:
            instance = element_at(os.path.join(level_build, "scan_chains.order.tsv"), chain, case["position"])
            with open(netlist) as handle:
                text = handle.read()
            text = reconnect(text, instance, case["pin"], case["net"])
            netlists[0] = os.path.join(work, "netlist_case.v")
            with open(netlists[0], "w") as handle:
                handle.write(text)
            print(f"Case {os.path.basename(args.case)}: {instance} {case['pin']} on {case['net']}")

    # Cell models from the Liberty, the SRAM as an empty box
    cells = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
        os.path.join(work, "cells.log"))
    sram = os.path.join(work, "sram.v")
    run(["yosys", "-q", "-p", f"read_liberty -lib {SRAM_LIBERTY}; write_verilog -blackboxes {sram}"],
        os.path.join(work, "sram.log"))

    ports = read_ports(netlist, args.level)
    cycles = max(chains.values()) + EXTRA_CYCLES
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(testbench, args.level, ports, chains, cycles)

    model = os.path.join(work, "model")
    run(["verilator", "--binary", "--timing", "-j", args.threads, "--top-module", "scan_shift_tb",
         "--Mdir", model, "-O1", "--x-assign", "unique", "--x-initial", "unique",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         testbench, CLOCK_GATE_MODEL, cells, sram] + netlists,
        os.path.join(work, "verilator.log"))

    plusargs = [f"+length{index}={length}" for index, length in sorted(chains.items())]
    log = os.path.join(work, "run.log")
    run([os.path.join(model, "Vscan_shift_tb"), "+verilator+rand+reset+2",
         f"+verilator+seed+{args.seed or random.randint(1, 1 << 30)}"] + plusargs, log)
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("chain ") or line.startswith("SCAN SHIFT"):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN SHIFT")]
    if verdict != [f"SCAN SHIFT PASS: {len(chains)} chains"]:
        if not verdict:
            fail(f"the simulation stopped without a verdict, see {log}")
        sys.exit(1)


if __name__ == "__main__":
    main()
