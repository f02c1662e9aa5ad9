#!/usr/bin/env python3
"""Repairs that leave every cell of release 1.0 where it is"""

import argparse
import re


def report(args):
    """One list of every cell that the edit and the repair added, removed or rewired"""
    lines = open(args.edit).read().splitlines()
    if not lines or not lines[0].startswith("change\t"):
        raise SystemExit(f"repairs: {args.edit} is not a change report")
    added = 0
    for line in open(args.applied):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            raise SystemExit(f"repairs: {args.applied}: {len(fields)} fields, expected 8")
        kind, target, cell, verdict, instance, net = fields[:6]
        if verdict not in ("applied", "kept"):
            continue
        if kind == "size":
            lines.append(f"resized\t{target}\t{cell}\t-\t-\t-\trepair: {kind} for {target}")
        else:
            lines.append(f"added\t{instance}\t{cell}\t-\t-\t{net}\trepair: {kind} at {target}")
            added += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = {}
    for line in lines[1:]:
        change = line.split("\t", 1)[0]
        counts[change] = counts.get(change, 0) + 1
    print(f"repairs: {args.out}: " + ", ".join(f"{count} {change}" for change, count in sorted(counts.items()))
          + f" ({added} from the repair)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", help="change list of the flow's ECO stage, rewritten in place")
    parser.add_argument("--frozen", help="routed DEF of release 1.0")
    parser.add_argument("--edit", help="change report of the edit")
    parser.add_argument("--applied", help="changes that the repair made")
    parser.add_argument("--out", help="report of every change")
    args = parser.parse_args()
    if args.out:
        report(args)
        return
    if not (args.changes and args.frozen):
        parser.error("--changes and --frozen, or --edit, --applied and --out")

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
