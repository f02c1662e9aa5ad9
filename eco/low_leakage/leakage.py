#!/usr/bin/env python3
"""Mean leakage of each cell of the kit's Liberty files."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_leakage(path):
    text = read_text(path)
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    if not unit or unit.group(1) != "pW":
        sys.exit(f"leakage: FAIL, {path} gives no leakage unit of 1pW")
    cells = {}

    # Average the state-dependent groups of each cell
    # The kit gives no cell_leakage_power, so every state counts alike.
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        name = match.group(1)
        start = match.end()
        following = re.search(r'\n\s*cell\s*\(', text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        values = [float(value) for value in
                  re.findall(r'leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-0-9.eE+]+)', body)]
        if not values:
            sys.exit(f"leakage: FAIL, {name} in {path} has no leakage_power group")
        cells[name] = sum(values) / len(values)
    if not cells:
        sys.exit(f"leakage: FAIL, no cell in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.libs:
        found = cell_leakage(path)
        print(f"leakage: {len(found)} cells in {path}")
        cells.update(found)

    with open(args.out, "w") as handle:
        for name in sorted(cells):
            handle.write(f"{name}\t{cells[name]:.3f}\n")
    print(f"leakage: {len(cells)} cells in {args.out}")


if __name__ == "__main__":
    main()
