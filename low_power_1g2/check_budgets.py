#!/usr/bin/env python3
"""Hold a budgets table to the level's rules."""

import argparse
import sys


def read_sections(path):
    sections = {}
    name = None
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                name = line[2:]
                sections[name] = []
                header = None
                continue
            if name is None:
                raise SystemExit(f"check_budgets: FAIL, line {number} of {path} stands before any section")
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise SystemExit(f"check_budgets: FAIL, line {number} of {path} has {len(fields)} fields, not {len(header)}")
            sections[name].append(dict(zip(header, fields)))
    return sections


def slack(value, where):
    if value == "-":
        return None
    try:
        return float(value)
    except ValueError:
        raise SystemExit(f"check_budgets: FAIL, '{value}' in {where} is no slack")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--slack", action="store_true", help="also hold every port group and gate enable to zero slack")
    args = parser.parse_args()

    sections = read_sections(args.table)
    needed = ["port groups", "inputs", "gate enables reached from ports", "bank and group enables", "internal paths"]
    missing = [name for name in needed if name not in sections]
    if missing:
        raise SystemExit(f"check_budgets: FAIL, {args.table} has no section {', '.join(missing)}")
    if not sections["port groups"] or not sections["bank and group enables"]:
        raise SystemExit(f"check_budgets: FAIL, {args.table} times no port group or no bank enable")

    faults = []

    # No port may reach a clock-gate enable
    for row in sections["gate enables reached from ports"]:
        faults.append(f"{row['port']} reaches {row['gate']} ({row['setup_ps']} ps)")

    # Port groups and gate enables
    print(f"check_budgets: {args.stage}")
    for row in sections["port groups"]:
        setup = slack(row["setup_ps"], row["group"])
        hold = slack(row["hold_ps"], row["group"])
        print(f"check_budgets: {row['group']:7} {row['direction']:6} setup {row['setup_ps']:>8} ps  hold {row['hold_ps']:>7} ps")
        if args.slack:
            for figure, value in (("setup", setup), ("hold", hold)):
                if value is None:
                    faults.append(f"{row['group']} {row['direction']} has no {figure} path")
                elif value < 0:
                    faults.append(f"{row['group']} {row['direction']} {figure} {value} ps")
    enables = [slack(row["setup_ps"], row["gate"]) for row in sections["bank and group enables"]]
    if None in enables:
        faults.append("a bank or group enable has no timed path")
    else:
        print(f"check_budgets: bank and group enables, worst setup {min(enables):.1f} ps of {len(enables)}")
        if args.slack and min(enables) < 0:
            faults.append(f"a bank or group enable misses by {-min(enables):.1f} ps")

    for fault in faults:
        print(f"check_budgets: {fault}")
    if faults:
        print(f"check_budgets: FAIL, {len(faults)} faults {args.stage}")
        return 1
    print(f"check_budgets: PASS {args.stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
