#!/usr/bin/env python3
"""Repairs that leave every cell of release 1.0 where it is"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="change list of the flow's ECO stage, rewritten in place")
    parser.add_argument("--frozen", required=True, help="routed DEF of release 1.0")
    args = parser.parse_args()

    # Cells of release 1.0
    frozen = set()
    inside = False
    for line in open(args.frozen):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"^\s*-\s+(\S+)\s", line)
            if match:
                frozen.add(match.group(1))
    if not frozen:
        raise SystemExit(f"repairs: no components in {args.frozen}")

    # Drop resizing of those cells
    kept = []
    dropped = 0
    for line in open(args.changes):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "size" and fields[1] in frozen:
            dropped += 1
            print(f"repairs: {fields[1]} stays {fields[9] if len(fields) > 9 else 'as it is'}, "
                  f"since release 1.0 placed it (not sized to {fields[2]})")
            continue
        kept.append(line)
    with open(args.changes, "w") as handle:
        handle.writelines(kept)
    print(f"repairs: {len(kept)} changes kept, {dropped} resizings of release 1.0's cells dropped")


if __name__ == "__main__":
    main()
