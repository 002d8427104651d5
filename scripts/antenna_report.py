#!/usr/bin/env python3
"""Verdict of the strict antenna deck on one layout.

Reads the KLayout report database that the deck wrote and prints one
verdict line. It fails when the report is missing or cannot be parsed,
when it lists no rule categories (the deck did not get as far as its rules),
or when it holds any marker.

usage: antenna_report.py LEVEL REPORT.lyrdb
"""
import sys
import xml.etree.ElementTree as ET
from collections import Counter


def main():
    if len(sys.argv) != 3:
        print("STRICT ANTENNA FAIL: usage: antenna_report.py LEVEL REPORT")
        return 1
    level, path = sys.argv[1], sys.argv[2]
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"STRICT ANTENNA FAIL ({level}): report {path} unreadable: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"STRICT ANTENNA FAIL ({level}): report {path} has no categories or items section")
        return 1
    rules = [c.findtext("name", "").strip("'") for c in categories]
    antenna_rules = [r for r in rules if r.startswith("Ant.")]
    if not antenna_rules:
        print(f"STRICT ANTENNA FAIL ({level}): report {path} lists no antenna rule")
        return 1
    markers = Counter(i.findtext("category", "").strip("'") for i in items)
    total = sum(markers.values())
    if total:
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(markers.items()))
        print(f"STRICT ANTENNA FAIL ({level}): {total} markers: {listed}")
        return 1
    print(f"STRICT ANTENNA PASS ({level}): 0 markers over {len(antenna_rules)} antenna rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
