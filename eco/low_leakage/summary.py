#!/usr/bin/env python3
"""Swaps and leakage of the low-leakage layout, by unit and by kind."""

import argparse
import csv
import pathlib
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "result_key"))
from netlist import Netlist, read_lef_cells  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def flavour(master):
    match = FLAVOUR.search(master)
    return match.group(1) if match else None


def unit_of(name):
    """The top-level unit that a register or macro name starts with"""
    head = name.split(".", 1)[0]
    return head if "." in name and head.startswith("u_") else None


def units(netlist, lef):
    """Unit of every cell: its own name's, or that of the first register or port it feeds"""
    netlist.connect(lambda master: lef.get(master, {}).get("outputs", set()))
    found = {}

    def visit(name, depth=0):
        if name in found:
            return found[name]
        instance = netlist.instances[name]
        unit = unit_of(name)
        if unit is None and depth < 200:
            found[name] = "other"
            for pin, net in sorted(instance.pins.items()):
                if net is None or pin not in lef.get(instance.master, {}).get("outputs", set()):
                    continue
                for load, _ in netlist.loads.get(net, []):
                    unit = "ports" if load == "" else visit(load, depth + 1)
                    if unit not in (None, "other"):
                        break
                if unit not in (None, "other"):
                    break
        found[name] = unit or "other"
        return found[name]

    for name in netlist.order:
        visit(name)
    return found


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--kept", required=True)
    parser.add_argument("--before", required=True, help="sign-off power instances of the start layout")
    parser.add_argument("--after", required=True, help="sign-off power instances of the swapped layout")
    args = parser.parse_args()

    print(f"summary: reading {args.netlist}")
    lef = read_lef_cells(args.lef)
    netlist = Netlist(args.netlist)
    unit = units(netlist, lef)
    swaps = {row["instance"]: row for row in read_table(args.swaps)}
    kept = {}
    with open(args.kept) as handle:
        for line in handle:
            name, reason = line.rstrip("\n").split("\t")
            kept[name] = reason
    before = {row["instance"]: row for row in read_table(args.before)}
    after = {row["instance"]: row for row in read_table(args.after)}
    missing = [name for name in swaps if name not in after or name not in netlist.instances]
    if missing:
        sys.exit(f"summary: FAIL, {len(missing)} swapped cells are not in the netlist or power list, "
                 f"first {missing[0]}")

    # Count swaps by unit and kind
    kinds = Counter()
    by_unit = defaultdict(Counter)
    for name, row in swaps.items():
        kind = f"{flavour(row['old_master'])} to {flavour(row['new_master'])}"
        kinds[kind] += 1
        group = "flops" if REGISTER.match(row["old_master"]) else "logic"
        by_unit[unit.get(name, "other")][f"{kind} {group}"] += 1
    columns = sorted({key for counts in by_unit.values() for key in counts})
    print("| unit | " + " | ".join(columns) + " | total |")
    print("|---" * (len(columns) + 2) + "|")
    for name in sorted(by_unit):
        counts = by_unit[name]
        print(f"| {name} | " + " | ".join(str(counts[column]) for column in columns)
              + f" | {sum(counts.values())} |")
    print("| all | " + " | ".join(str(sum(by_unit[name][column] for name in by_unit)) for column in columns)
          + f" | {len(swaps)} |")
    for kind, count in sorted(kinds.items()):
        print(f"summary: {count} swaps {kind}")

    # Split the leakage by what each cell is
    def leakage_mw(rows, name):
        return float(rows[name]["leakage_w"]) * 1e3 if name in rows else 0.0

    groups = defaultdict(lambda: [0.0, 0.0, 0])
    for name, row in after.items():
        master = row["cell"]
        if master.startswith("fakeram"):
            group = "SRAMs"
        elif name in swaps:
            group = "swapped"
        elif name in kept:
            group = f"kept: {kept[name]}"
        elif flavour(master) == "R":
            group = "RVT already"
        elif leakage_mw(after, name) == 0.0:
            group = "no leakage (fill, taps, decaps)"
        elif REGISTER.match(master):
            group = f"not swapped: {flavour(master)} flops"
        else:
            group = f"not swapped: {flavour(master)} logic"
        groups[group][0] += leakage_mw(before, name)
        groups[group][1] += leakage_mw(after, name)
        groups[group][2] += 1
    print("| cells | count | leakage before (mW) | leakage after (mW) |")
    print("|---|---|---|---|")
    for group in sorted(groups, key=lambda key: -groups[key][1]):
        old, new, count = groups[group]
        print(f"| {group} | {count} | {old:.4f} | {new:.4f} |")
    print(f"| all | {len(after)} | {sum(value[0] for value in groups.values()):.4f} | "
          f"{sum(value[1] for value in groups.values()):.4f} |")


if __name__ == "__main__":
    main()
