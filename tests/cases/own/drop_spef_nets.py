#!/usr/bin/env python3
"""Copies a SPEF without the nets named in a list, one name a line."""

import sys

source, names_file, target = sys.argv[1:4]
names = {line.strip() for line in open(names_file) if line.strip()}
lines = open(source).read().split("\n")

# Names of the nets in the name map, by index
indices = set()
in_map = False
for line in lines:
    if line.startswith("*NAME_MAP"):
        in_map = True
        continue
    if in_map:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1] in names:
            indices.add(words[0])
        elif line.startswith("*") and len(words) != 2:
            in_map = False

dropped = 0
skipping = False
with open(target, "w") as out:
    for line in lines:
        if line.startswith("*D_NET "):
            net = line.split()[1]
            skipping = net in indices or net in names
            dropped += skipping
        if not skipping:
            out.write(line + "\n")
        if skipping and line.startswith("*END"):
            skipping = False
print(f"dropped {dropped} of {len(names)} nets")
sys.exit(0 if dropped == len(names) else 1)
