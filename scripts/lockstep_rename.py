#!/usr/bin/env python3
"""Prefix every module and package declared in a set of RTL files.

The files are rewritten in place. Every whole-word use of a declared name
(instantiations, package imports and scopes, end labels) gets the prefix, so
the renamed copy compiles beside the original. Names declared elsewhere,
such as the kit's cells, are left alone.
"""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:static\s+|automatic\s+)?([A-Za-z_]\w*)",
                         re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--prefix", required=True)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    texts = {}
    for path in args.files:
        if not path.is_file():
            sys.exit(f"LOCKSTEP FAIL: no such reference file {path}")
        texts[path] = path.read_text()

    declared = {}
    for path, text in texts.items():
        for kind, name in DECLARATION.findall(text):
            if name in declared:
                sys.exit(f"LOCKSTEP FAIL: {name} is declared twice in the reference")
            declared[name] = kind
    if not declared:
        sys.exit("LOCKSTEP FAIL: the reference declares no module")
    clashes = [name for name in declared if name.startswith(args.prefix)]
    if clashes:
        sys.exit(f"LOCKSTEP FAIL: reference names already carry the prefix: {', '.join(clashes)}")

    # Longest first, so that no name is cut by a shorter one
    names = sorted(declared, key=len, reverse=True)
    pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in names) + r")\b")
    for path, text in texts.items():
        path.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))

    modules = sum(1 for kind in declared.values() if kind == "module")
    print(f"renamed {modules} modules and {len(declared) - modules} packages "
          f"in {len(texts)} files with the prefix {args.prefix}")


if __name__ == "__main__":
    main()
