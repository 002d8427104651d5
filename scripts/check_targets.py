#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure: clock skew
over every sink and insertion, flat across the hierarchy, channel
utilization, routing and grid layers, and the training loop as the sign-off's
bench run measures it."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CORNERS = ["slow", "fast"]
DOMAINS = ["clk_core", "clk_half", "clk_quarter", "clk_host"]
DIVIDED = ["clk_core", "clk_half", "clk_quarter"]
SINK_KINDS = {"flop": ("flip-flop", "flip-flops"), "gated": ("gated flip-flop", "gated flip-flops"),
              "latch": ("lockup latch", "lockup latches"), "sram": ("SRAM clock pin", "SRAM clock pins")}
WRITER = Path(__file__).with_name("clock_pairs.tcl")


class Targets:
    def __init__(self):
        self.faults = []

    def judge(self, name, measured, limit, passed, unit="", detail=""):
        verdict = "pass" if passed else "MISS"
        print(f"target {name}: {measured}{unit} against {limit}{unit} {verdict}")
        if detail:
            print(f"  {detail}")
        if not passed:
            self.faults.append(f"{name} {measured}{unit} against {limit}{unit}" + (f", {detail}" if detail else ""))

    def broken(self, message):
        print(f"error: {message}")
        self.faults.append(message)


def read_arrivals(path, targets):
    """Rows of clock, pin, scope, kind (flop, gated, latch, sram or port),
    early and late arrival in ns."""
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
            if fields[3] not in SINK_KINDS and fields[3] != "port":
                targets.broken(f"unknown kind {fields[3]} in line {number} of {path}")
                return []
    return rows


def mean(row):
    return (row[4] + row[5]) / 2.0


def counted(count, kind):
    one, many = SINK_KINDS[kind]
    return f"{count} {one if count == 1 else many}"


def sink_counts(selected):
    counts = [sum(1 for row in selected if row[3] == kind) for kind in SINK_KINDS]
    return ", ".join(counted(count, kind) for count, kind in zip(counts, SINK_KINDS) if count)


def check_clocks(own, build, limits, targets):
    skew_limit = limits["skew_ns"]
    # The SRAM's Liberty has no clock-tree latency inside the macro, so its
    # clock pin is a sink like any flip-flop's
    print("reference: skew over every sink of a domain (flip-flops, gated flip-flops, lockup latches and "
          "SRAM clock pins), each at its clock pin. The SRAM's Liberty has no clock-tree latency inside "
          "the macro (no max_clock_tree_path or min_clock_tree_path), so the tree ends at its pin.")
    inputs = [build / level / "final.def" for level in ("ferdinand_nfc", "nfc_channel")] + [WRITER]
    for corner in CORNERS:
        path = own / f"pairs_{corner}" / "arrivals.tsv"
        stale = [source for source in inputs
                 if path.is_file() and source.is_file() and source.stat().st_mtime > path.stat().st_mtime]
        if stale:
            targets.broken(f"{path} is older than {stale[0]}; run make clock-pair-tables again")
            continue
        rows = read_arrivals(path, targets)
        if not rows:
            targets.broken(f"no clock arrivals at {corner}")
            continue
        sinks = [row for row in rows if row[3] in SINK_KINDS]
        ports = {(row[2], row[0]): row for row in rows if row[3] == "port"}

        # Skew: the spread of the mean of early and late arrival, so that the
        # derates do not count as skew
        def judge_skew(name, selected):
            earliest = min(selected, key=mean)
            latest = max(selected, key=mean)
            value = mean(latest) - mean(earliest)
            flops = [row for row in selected if row[3] in ("flop", "gated")]
            flop_spread = mean(max(flops, key=mean)) - mean(min(flops, key=mean)) if flops else 0.0
            detail = (f"from {earliest[1]} ({earliest[3]}) at {mean(earliest):.3f} ns "
                      f"to {latest[1]} ({latest[3]}) at {mean(latest):.3f} ns")
            targets.judge(f"{name} {corner} ({sink_counts(selected)})", f"{value:.3f}", skew_limit,
                          value <= skew_limit, " ns", detail)
            print(f"  flip-flops alone {flop_spread:.3f} ns")

        for domain in DOMAINS:
            selected = [row for row in sinks if row[0] == domain]
            if not any(row[3] in ("flop", "gated") for row in selected):
                targets.broken(f"no flip-flop of {domain} at {corner}")
                continue
            judge_skew(f"skew {domain}", selected)
            memories = [row for row in selected if row[3] == "sram"]
            if memories:
                flops = [mean(row) for row in selected if row[3] in ("flop", "gated")]
                flop_mean = sum(flops) / len(flops)
                print(f"  {counted(len(memories), 'sram')} {min(map(mean, memories)) - flop_mean:+.3f} "
                      f"to {max(map(mean, memories)) - flop_mean:+.3f} ns from the flip-flops' mean")
        selected = [row for row in sinks if row[0] in DIVIDED]
        if selected:
            judge_skew("skew among clk_core, clk_half, clk_quarter", selected)

        # The phase counters are clocked ahead of the generator gates and kept
        # out of tree balancing by design, under a clock of their own
        phase = [row for row in sinks if row[0] == "clk_phase"]
        if phase:
            spread = mean(max(phase, key=mean)) - mean(min(phase, key=mean))
            print(f"note: phase counters (clk_phase), {len(phase)} flip-flops spread over {spread:.3f} ns, "
                  f"are left out of the skew figures. They are clocked ahead of the generator gates by design, "
                  f"and sign-off times their paths in the clk_phase clock.")

        # Insertion from the block pin: the late arrival, since every clock
        # starts at a port of the top with no source latency
        worst = max(sinks, key=lambda row: row[5])
        targets.judge(f"insertion from the block pin {corner}", f"{worst[5]:.3f}",
                      limits["block_insertion_ns"], worst[5] <= limits["block_insertion_ns"], " ns")
        print(f"  latest: {worst[1]} ({worst[0]}, {worst[3]})")

        # Insertion from each channel's clock port, late to late
        inside = [row for row in sinks if row[2].startswith("u_channel")]
        if not inside or not ports:
            targets.broken(f"no channel sinks or clock ports at {corner}")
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
            print(f"  latest: {worst_row[1]} ({worst_row[0]}, {worst_row[3]})")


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


def check_training(log, bench_file, limit, targets):
    text = bench_file.read_text() if bench_file.is_file() else ""
    if f"> {limit}" not in text or "training loop latency" not in text:
        targets.broken(f"the loop-latency assertion is missing from {bench_file}")
        return
    print(f"reference: the training loop is held to {limit} clk_core cycles by the assertion "
          f"in {bench_file} (run +test=train)")
    if not log.is_file():
        targets.broken(f"training loop latency: missing bench log {log}")
        return
    text = log.read_text(errors="replace")
    if not re.search(r"^test train: ", text, re.MULTILINE):
        targets.broken(f"training loop latency: {log} is no finished +test=train run")
        return

    # The bench prints a line for each channel after every training
    figures = {}
    for channel, cycles, steps in re.findall(
            r"^channel (\d): training loop latency at most (\d+) cycles over (\d+) steps$", text, re.MULTILINE):
        figures.setdefault(int(channel), []).append((int(cycles), int(steps)))
    if not figures:
        targets.broken(f"training loop latency: no figure in {log}")
        return
    trainings = {len(values) for values in figures.values()}
    if sorted(figures) != [0, 1, 2, 3] or len(trainings) != 1:
        counts = ", ".join(f"channel {channel} {len(values)}" for channel, values in sorted(figures.items()))
        targets.broken(f"training loop latency: figures of an unequal number of trainings ({counts}) in {log}")
        return
    worst = max(cycles for values in figures.values() for cycles, _ in values)
    fewest = min(steps for values in figures.values() for _, steps in values)
    targets.judge(f"training loop latency (sign-off's bench run, {trainings.pop()} trainings of "
                  f"4 channels, at least {fewest} steps each)", worst, limit, worst <= limit, " cycles")
    print(f"  read from {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--own", type=Path, default=Path("build/own"))
    parser.add_argument("--targets", type=Path, default=Path("scripts/own_targets.toml"))
    parser.add_argument("--channel-limits", type=Path, default=Path("signoff/nfc_channel.limits.toml"))
    parser.add_argument("--top-limits", type=Path, default=Path("signoff/ferdinand_nfc.limits.toml"))
    parser.add_argument("--bench", type=Path, default=Path("tb/nfc_phy_model.sv"))
    parser.add_argument("--train-log", type=Path, required=True,
                        help="log of the +test=train bench run of the sign-off that is judged")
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
    check_training(options.train_log, options.bench, limits["training"]["loop_cycles"], targets)

    if targets.faults:
        print(f"TARGETS FAIL: {len(targets.faults)} missed or unmeasurable: " + "; ".join(targets.faults))
        return 1
    print("TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
