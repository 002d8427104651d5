#!/usr/bin/env python3
"""Workload power of one level by class and by unit, as reStructuredText.

Reads the power check's instance table (power/instances.tsv) and figures
(report.json) of a sign-off run and the routed netlist that it judged. Cells
that the synthesized netlist leaves without a unit's name (logic, repair and
hold buffers) count to the unit of the first registers that they feed; clock
buffers and gates count to the clock tree.
"""

import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK", "clk_core", "clk_half", "clk_quarter", "clk_host"}
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)")
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|s?dfb|sdf|dl[lh])")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)|TAP|FILLER|PHY_")

CLASSES = ["clock", "sequential", "combinational", "macro", "leakage"]


def fail(message):
    print(f"POWER TABLE FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances with their cell and pin-to-net map, from a flat netlist."""
    text = open(path).read()
    body = text.split(");", 1)[1] if "module" in text else text
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.lstrip("\\").strip()
        cells[name] = (cell, connections)
    if not cells:
        fail(f"no instances read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--instances", required=True, help="the power check's instances.tsv")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--units", required=True, help="TOML-free table: unit name, then name prefixes")
    parser.add_argument("--title", required=True)
    parser.add_argument("--banks", type=int, default=12, help="how many register banks to list")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened partition's cell and its own sign-off report, whose power it adds")
    arguments = parser.parse_args()

    figures = json.load(open(arguments.report)).get("figures", {})
    for key in ["power_mw"] + [f"{name}_power_mw" for name in CLASSES]:
        if key not in figures:
            fail(f"{arguments.report} has no {key}")

    units = []
    for line in open(arguments.units):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, prefixes = line.split(":", 1)
        units.append((name.strip(), prefixes.split()))

    def unit_of(instance):
        for name, prefixes in units:
            for prefix in prefixes:
                if instance.startswith(prefix):
                    return name
        return None

    power = {}
    cell_of = {}
    with open(arguments.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"]) * 1e3
            cell_of[row["instance"]] = row["cell"]
    if not power:
        fail(f"{arguments.instances} holds no instance")

    for item in arguments.partition:
        cell, report = item.split("=", 1)
        partition_power = json.load(open(report)).get("figures", {}).get("power_mw")
        if partition_power is None:
            fail(f"{report} has no power_mw")
        placed = [name for name in power if cell_of[name] == cell]
        if not placed:
            fail(f"no instance of {cell}")
        for name in placed:
            power[name] = partition_power

    cells = read_netlist(arguments.netlist)
    missing = [name for name in power if name not in cells and power[name] > 0]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")

    # Nets by driver and by loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or re.match(r"[AB]_DOUT", pin) or cell == "nfc_channel" and not re.match(
                    r"(clk_|rst_|test_mode|scan_en|scan_in|phy_dq_in|phy_rb_n|op_valid|op_data|cpl_ready|cfg_|wbuf_valid|wbuf_data|rbuf_ready)", pin):
                driver[net] = name
            else:
                loads[net].append((name, pin))

    # Clock tree: drivers of clock pins back through buffers, inverters and gates
    clock_cells = set()
    frontier = [net for name, (cell, connections) in cells.items()
                for pin, net in connections.items() if pin in CLOCK_PINS]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None or not CLOCK_CELL.match(cells[source][0]):
            continue
        clock_cells.add(source)
        cell, connections = cells[source]
        for pin, input_net in connections.items():
            if pin in ("A", "CLK", "A0", "A1"):
                frontier.append(input_net)

    # Each other cell: its own unit by name, else the unit of the first
    # registers or macros that it feeds
    def is_sink(name):
        cell = cells[name][0]
        return bool(SEQUENTIAL.match(cell)) or not cell.startswith("sg13g2_")

    fed_unit = {}

    def feeds(start):
        queue = collections.deque([start])
        visited = {start}
        while queue:
            name = queue.popleft()
            for pin, net in sorted(cells[name][1].items()):
                if driver.get(net) != name:
                    continue
                for load, _ in sorted(loads[net]):
                    if load in visited:
                        continue
                    visited.add(load)
                    if is_sink(load):
                        unit = unit_of(load)
                        if unit:
                            return unit
                    else:
                        queue.append(load)
        return None

    by_unit = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    registers = collections.Counter()
    banks = collections.defaultdict(lambda: [0.0, 0])
    for name, watts in power.items():
        cell = cell_of[name]
        if PHYSICAL.search(cell) or PHYSICAL.match(name):
            kind, unit = "physical", "fill and taps"
        elif name in clock_cells:
            kind, unit = "clock", "clock tree and gates"
        elif name.startswith("spare_"):
            kind, unit = "logic", "spare cells"
        else:
            unit = unit_of(name)
            kind = "sequential" if SEQUENTIAL.match(cell) else ("macro" if not cell.startswith("sg13g2_") else "logic")
            if unit is None and kind == "logic":
                unit = feeds(name)
                if unit is None:
                    unit = "ports and repeaters"
            if unit is None:
                unit = "other"
        by_unit[unit][kind] += watts
        counts[unit] += 1
        if kind == "sequential":
            registers[unit] += 1
            bank = re.sub(r"\[\d+\]", "", name.split("$")[0])
            banks[bank][0] += watts
            banks[bank][1] += 1

    total = sum(power.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"instances sum to {total:.3f} mW, the report gives {figures['power_mw']:.3f} mW")

    lines = [arguments.title, "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Class", "     - mW", "     - Share"]
    for name in CLASSES:
        value = figures[f"{name}_power_mw"]
        lines += [f"   * - {name}", f"     - {value:.3f}", f"     - {100 * value / figures['power_mw']:.1f}%"]
    lines += ["   * - total", f"     - {figures['power_mw']:.3f}", "     - 100%", ""]
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Unit", "     - Cells", "     - Registers", "     - Registers mW", "     - Logic mW", "     - Clock mW",
              "     - Macros mW", "     - Total mW"]
    order = [name for name, _ in units] + sorted(set(by_unit) - {name for name, _ in units} - {"fill and taps"})
    order.append("fill and taps")
    for unit in order:
        if unit not in by_unit:
            continue
        row = by_unit[unit]
        lines += [f"   * - {unit}", f"     - {counts[unit]}", f"     - {registers[unit]}", f"     - {row['sequential']:.3f}",
                  f"     - {row['logic']:.3f}", f"     - {row['clock']:.3f}", f"     - {row['macro']:.3f}",
                  f"     - {sum(row.values()):.3f}"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - Register bank", "     - Registers", "     - mW"]
    for bank, (watts, number) in sorted(banks.items(), key=lambda item: -item[1][0])[:arguments.banks]:
        lines += [f"   * - {bank}", f"     - {number}", f"     - {watts:.3f}"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
