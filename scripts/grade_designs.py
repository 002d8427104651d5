#!/usr/bin/env python3
"""Design files of another speed grade, from the committed 200 MHz ones."""

import argparse
import json
import os
import sys

# Periods of the NAND-side clocks in ns; clk_host and scan_clk are the same
# in every grade
GRADES = {
    "166": {"clk_core": 6.024, "clk_half": 12.048, "clk_quarter": 24.096},
}


def graded(design, periods, source):
    clocks = design.get("clocks")
    if not isinstance(clocks, list):
        sys.exit(f"GRADE FAIL: {source} has no clocks list")

    ports = [clock.get("port") for clock in clocks]
    if "clk_core" not in ports:
        sys.exit(f"GRADE FAIL: {source} has no clk_core clock")

    for clock in clocks:
        period = periods.get(clock.get("port"))
        if period is not None:
            clock["period_ns"] = period
            clock["target_ns"] = period
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, choices=sorted(GRADES))
    parser.add_argument("--out", required=True, help="folder for TOP_GRADE.json")
    parser.add_argument("designs", nargs="+", help="design files of the 200 MHz grade")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for source in arguments.designs:
        with open(source) as handle:
            design = json.load(handle)
        if "top" not in design:
            sys.exit(f"GRADE FAIL: {source} names no top")

        design = graded(design, GRADES[arguments.grade], source)

        # Written beside the old file and then renamed, so that a run never
        # reads half a file
        target = os.path.join(arguments.out, f"{design['top']}_{arguments.grade}.json")
        with open(target + ".new", "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        os.replace(target + ".new", target)
        print(f"{source} -> {target}")


if __name__ == "__main__":
    main()
