#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure: clock skew
and insertion flat across the hierarchy, channel utilization, routing and
grid layers, and the training loop as the testbench measures it."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CORNERS = ["slow", "fast"]
DOMAINS = ["clk_core", "clk_half", "clk_quarter", "clk_host"]
DIVIDED = ["clk_core", "clk_half", "clk_quarter"]


class Targets:
    def __init__(self):
        self.faults = []
        self.unmeasured = []

    def judge(self, name, measured, limit, passed, unit=""):
        verdict = "pass" if passed else "MISS"
        print(f"target {name}: {measured}{unit} against {limit}{unit} {verdict}")
        if not passed:
            self.faults.append(f"{name} {measured}{unit} against {limit}{unit}")

    def broken(self, message):
        print(f"error: {message}")
        self.faults.append(message)

    def not_measured(self, message):
        print(f"not measured: {message}")
        self.unmeasured.append(message)


def read_arrivals(path, targets):
    """Rows of clock, pin, scope, kind (flop, sram or port), early and late
    arrival in ns."""
    rows = []
    if not path.is_file():
        targets.broken(f"missing {path}; run make clock-pair-tables first")
        return rows
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["clock", "pin", "scope", "kind", "early_ns", "late_ns"]:
            targets.broken(f"unparsed header in {path}")
            return rows
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows.append((fields[0], fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
            except (IndexError, ValueError):
                targets.broken(f"unparsed line {number} of {path}")
                return []
    return rows


def check_clocks(own, build, limits, targets):
    skew_limit = limits["skew_ns"]
    layouts = [build / level / "final.def" for level in ("ferdinand_nfc", "nfc_channel")]
    for corner in CORNERS:
        path = own / f"pairs_{corner}" / "arrivals.tsv"
        stale = [layout for layout in layouts
                 if path.is_file() and layout.is_file() and layout.stat().st_mtime > path.stat().st_mtime]
        if stale:
            targets.broken(f"{path} is older than {stale[0]}; run make clock-pair-tables again")
            continue
        rows = read_arrivals(path, targets)
        if not rows:
            targets.broken(f"no clock arrivals at {corner}")
            continue
        flops = [row for row in rows if row[3] == "flop"]
        srams = [row for row in rows if row[3] == "sram"]
        ports = {(row[2], row[0]): row for row in rows if row[3] == "port"}

        # Skew: the spread of the mean of early and late arrival, so that the
        # derates do not count as skew
        def spread(selected):
            means = [(early + late) / 2.0 for *_, early, late in selected]
            return max(means) - min(means), len(means)

        for domain in DOMAINS:
            selected = [row for row in flops if row[0] == domain]
            if not selected:
                targets.broken(f"no flip-flop of {domain} at {corner}")
                continue
            value, count = spread(selected)
            targets.judge(f"skew {domain} {corner} ({count} flops)", f"{value:.3f}", skew_limit,
                          value <= skew_limit, " ns")
        selected = [row for row in flops if row[0] in DIVIDED]
        value, count = spread(selected)
        targets.judge(f"skew among clk_core, clk_half, clk_quarter {corner} ({count} flops)",
                      f"{value:.3f}", skew_limit, value <= skew_limit, " ns")
        phase = [row for row in flops if row[0] == "clk_phase"]
        if phase:
            value, count = spread(phase)
            print(f"note: the {count} phase counters (clk_phase) are left out of tree balancing "
                  f"by design and of the skew figures; their own spread is {value:.3f} ns at {corner}")
        for domain in DOMAINS:
            selected = [row for row in flops if row[0] == domain]
            memories = [row for row in srams if row[0] == domain]
            if selected and memories:
                flop_mean = sum((row[4] + row[5]) / 2.0 for row in selected) / len(selected)
                early = min((row[4] + row[5]) / 2.0 for row in memories)
                late = max((row[4] + row[5]) / 2.0 for row in memories)
                print(f"note: {len(memories)} SRAM clock pins of {domain} at {corner} arrive "
                      f"{early - flop_mean:+.3f} to {late - flop_mean:+.3f} ns from the flops' mean")

        # Insertion from the block pin: the late arrival, since every clock
        # starts at a port of the top with no source latency
        worst = max(flops + srams, key=lambda row: row[5])
        targets.judge(f"insertion from the block pin {corner}", f"{worst[5]:.3f}",
                      limits["block_insertion_ns"], worst[5] <= limits["block_insertion_ns"], " ns")
        print(f"  latest: {worst[1]} ({worst[0]})")

        # Insertion from each channel's clock port, late to late
        inside = [row for row in flops + srams if row[2].startswith("u_channel")]
        if not inside or not ports:
            targets.broken(f"no channel flip-flops or clock ports at {corner}")
            continue
        worst_value = None
        worst_row = None
        for row in inside:
            port = ports.get((row[2], row[0]))
            if port is None:
                targets.broken(f"no arrival at {row[2]}/{row[0]} at {corner}")
                break
            value = row[5] - port[5]
            if worst_value is None or value > worst_value:
                worst_value = value
                worst_row = row
        if worst_value is not None:
            limit = limits["channel_insertion_ns"]
            targets.judge(f"insertion from a channel's clock port {corner}", f"{worst_value:.3f}",
                          limit, worst_value <= limit, " ns")
            print(f"  latest: {worst_row[1]} ({worst_row[0]})")


def lef_sizes(paths, targets):
    sizes = {}
    for path in paths:
        if not path.is_file():
            targets.broken(f"missing {path}")
            continue
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            # A site's definition, not a macro's reference to it, which ends in ';'
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path, targets):
    """Units, rows, components and the layers of signal and special routing."""
    design = {"units": None, "rows": [], "components": [], "signal_layers": set(),
              "grid_layers": set()}
    if not path.is_file():
        targets.broken(f"missing {path}")
        return None
    section = None
    routed = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
    with path.open() as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("END "):
                section = None
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
            elif section == "COMPONENTS" and words[0] == "-":
                design["components"].append(words[2])
            elif section in ("NETS", "SPECIALNETS"):
                for layer in routed.findall(stripped):
                    if layer in LAYERS:
                        key = "signal_layers" if section == "NETS" else "grid_layers"
                        design[key].add(layer)
    if design["units"] is None or not design["rows"] or not design["components"]:
        targets.broken(f"unparsed DEF {path}")
        return None
    return design


def check_utilization(build, limits, kit_lefs, targets):
    design = read_def(build / "nfc_channel" / "final.def", targets)
    sizes = lef_sizes(kit_lefs, targets)
    if design is None or not sizes:
        return
    units = design["units"]

    # Core area: the rows' outline
    left = bottom = float("inf")
    right = top = 0.0
    row_heights = set()
    for words in design["rows"]:
        # ROW name site x y orient DO columns BY 1 STEP step 0 ;
        site, x, y, columns, step = words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])
        if site not in sizes:
            targets.broken(f"no LEF size for site {site}")
            return
        left = min(left, x / units)
        bottom = min(bottom, y / units)
        right = max(right, (x + columns * step) / units)
        top = max(top, y / units + sizes[site][1])
        row_heights.add(sizes[site][1])
    core = (right - left) * (top - bottom)
    if len(row_heights) != 1:
        targets.broken(f"rows of {len(row_heights)} heights")
        return
    rows = round((top - bottom) / row_heights.pop())

    cells = macros = 0.0
    for master in design["components"]:
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        if master not in sizes:
            targets.broken(f"no LEF size for {master}")
            return
        width, height = sizes[master]
        if master.startswith("sg13g2_"):
            cells += width * height
        else:
            macros += width * height
    # One row of the outline moves the figure by target / rows, so it can be
    # held no closer to the target than that.
    utilization = (cells + macros) / core
    target = limits["utilization"]
    tolerance = target / rows
    targets.judge(f"channel utilization (final, target {100 * target:.0f}% within {100 * tolerance:.2f} points, "
                  f"what one of {rows} rows moves it)",
                  f"{100 * utilization:.2f}", f"{100 * (target - tolerance):.2f} to {100 * (target + tolerance):.2f}",
                  abs(utilization - target) <= tolerance, "%")


def check_layers(build, limit_files, targets):
    for level, limits_path in limit_files.items():
        if not limits_path.is_file():
            targets.broken(f"missing {limits_path}")
            continue
        routing = tomllib.loads(limits_path.read_text()).get("routing", {})
        top_layer = routing.get("top_layer")
        supply_layer = routing.get("top_supply_layer")
        if top_layer not in LAYERS or supply_layer not in LAYERS:
            targets.broken(f"no routing layers in {limits_path}")
            continue
        design = read_def(build / level / "final.def", targets)
        if design is None:
            continue
        order = {layer: index for index, layer in enumerate(LAYERS)}
        signal = sorted(design["signal_layers"], key=order.get)
        grid = sorted(design["grid_layers"], key=order.get)
        highest = signal[-1] if signal else None
        targets.judge(f"{level} signal layers {'-'.join(signal[:1] + signal[-1:])}", highest, top_layer,
                      highest is not None and order[highest] <= order[top_layer])
        highest = grid[-1] if grid else None
        targets.judge(f"{level} grid layers {' '.join(grid)}", highest, supply_layer,
                      highest == supply_layer)
        if level == "nfc_channel":
            planned = {"Metal5", "TopMetal1"}
            targets.judge(f"{level} grid straps on Metal5 and TopMetal1", " ".join(grid),
                          "Metal5 TopMetal1", planned <= set(grid))


def check_training(build, bench_file, limit, targets):
    text = bench_file.read_text() if bench_file.is_file() else ""
    if f"> {limit}" not in text or "training loop latency" not in text:
        targets.broken(f"the loop-latency assertion is missing from {bench_file}")
        return
    print(f"reference: the training loop is held to {limit} clk_core cycles by the assertion "
          f"in {bench_file} (run +test=train)")
    log = build / "signoff" / "ferdinand_nfc" / "bench" / "run.test=train.log"
    if not log.is_file():
        targets.not_measured(f"training loop latency: no bench log at {log}")
        return
    figures = [int(value) for value in
               re.findall(r"training loop latency at most (\d+) cycles", log.read_text())]
    if len(figures) != 4:
        targets.not_measured(f"training loop latency: {len(figures)} channels in {log}")
        return
    targets.judge("training loop latency (bench, all channels)", max(figures), limit,
                  max(figures) <= limit, " cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--own", type=Path, default=Path("build/own"))
    parser.add_argument("--targets", type=Path, default=Path("scripts/own_targets.toml"))
    parser.add_argument("--channel-limits", type=Path, default=Path("signoff/nfc_channel.limits.toml"))
    parser.add_argument("--top-limits", type=Path, default=Path("signoff/ferdinand_nfc.limits.toml"))
    parser.add_argument("--bench", type=Path, default=Path("tb/nfc_phy_model.sv"))
    parser.add_argument("--kit-lef", type=Path, action="append", default=[])
    options = parser.parse_args()

    targets = Targets()
    if not options.targets.is_file():
        print(f"TARGETS FAIL: missing {options.targets}")
        return 1
    limits = tomllib.loads(options.targets.read_text())

    check_clocks(options.own, options.build, limits["clocks"], targets)
    check_utilization(options.build, limits["channel"], options.kit_lef, targets)
    check_layers(options.build, {"nfc_channel": options.channel_limits,
                                 "ferdinand_nfc": options.top_limits}, targets)
    check_training(options.build, options.bench, limits["training"]["loop_cycles"], targets)

    # Targets that this script leaves to others or cannot see
    targets.not_measured("skew at the SRAM clock pins, which the skew figures leave out (insertion counts them)")
    targets.not_measured("lockup latches, which are clocked from the tree of the flop ahead")

    if targets.faults:
        print(f"TARGETS FAIL: {len(targets.faults)} missed or unmeasurable: " + "; ".join(targets.faults))
        return 1
    print(f"TARGETS PASS ({len(targets.unmeasured)} items not measured, listed above)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
