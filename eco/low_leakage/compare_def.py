#!/usr/bin/env python3
"""Compare a swapped layout's DEF with its start, line by line."""

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^(\s*- \S+ )(\S+)( .*)$")
TWIN = re.compile(r"^(.*_ASAP7_75t_)(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.start) as handle:
        start = handle.read().splitlines()
    with open(args.final) as handle:
        final = handle.read().splitlines()
    print(f"compare-def: {args.final} against {args.start}, {len(final)} and {len(start)} lines")
    if len(start) != len(final):
        sys.exit(f"compare-def: FAIL, {len(final)} lines against {len(start)}")

    # Allow only a master's flavour to change, inside COMPONENTS
    swaps = Counter()
    faults = []
    in_components = False
    for number, (old, new) in enumerate(zip(start, final), 1):
        if old.startswith("COMPONENTS "):
            in_components = True
        elif old.startswith("END COMPONENTS"):
            in_components = False
        if old == new:
            continue
        old_match = COMPONENT.match(old) if in_components else None
        new_match = COMPONENT.match(new) if in_components else None
        if not old_match or not new_match or old_match.group(1) != new_match.group(1) \
                or old_match.group(3) != new_match.group(3):
            faults.append(f"line {number}: '{old.strip()}' became '{new.strip()}'")
            continue
        old_twin = TWIN.match(old_match.group(2))
        new_twin = TWIN.match(new_match.group(2))
        if not old_twin or not new_twin or old_twin.group(1) != new_twin.group(1):
            faults.append(f"line {number}: {old_match.group(2)} became {new_match.group(2)}, not its twin")
            continue
        swaps[f"{old_twin.group(2)} to {new_twin.group(2)}"] += 1

    with open(args.out, "w") as handle:
        for kind, count in sorted(swaps.items()):
            handle.write(f"{kind}\t{count}\n")
        for fault in faults:
            handle.write(f"fault\t{fault}\n")
    for kind, count in sorted(swaps.items()):
        print(f"compare-def: {count} masters {kind}")
    if faults:
        for fault in faults[:20]:
            print(f"compare-def: {fault}")
        sys.exit(f"compare-def: FAIL, {len(faults)} lines differ in more than a master's flavour")
    if not swaps:
        sys.exit("compare-def: FAIL, no master changed")
    print(f"compare-def: PASS, {sum(swaps.values())} masters changed flavour and nothing else changed")


if __name__ == "__main__":
    main()
