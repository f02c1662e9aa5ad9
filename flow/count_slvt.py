#!/usr/bin/env python3
"""Cells by threshold voltage, and the SLVT share against its limit"""

import argparse
import re
import sys

from floorplan import read_settings

CELL = re.compile(r"_ASAP7_75t_(?P<vt>[A-Z]+)$")
SLVT = re.compile(r"_ASAP7_75t_SL$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
# Fill, decaps and taps are left out of the count, as are the SRAMs.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "macromodule", "primitive"}


def read_masters(args):
    """Masters of every instance of the netlist, or of every component of the DEF"""
    masters = []
    if args.netlist:
        with open(args.netlist) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    masters.append(match.group(1))
        return masters
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    print(f"count_slvt: FAIL, no complete COMPONENTS section in {args.def_file}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT cells of a netlist against the layout's limit.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", required=True, nargs="+")
    args = parser.parse_args()

    limit = read_settings(args.settings).get("slvt_limit_pct")
    if not isinstance(limit, float):
        print(f"count_slvt: FAIL, no slvt_limit_pct in {' '.join(args.settings)}")
        sys.exit(1)

    # Sort the instances by master
    cells = slvt = left_out = macros = 0
    unknown = {}
    by_vt = {}
    for master in read_masters(args):
        if MACRO.match(master):
            macros += 1
        elif not CELL.search(master):
            unknown[master] = unknown.get(master, 0) + 1
        elif PHYSICAL.match(master):
            left_out += 1
        else:
            cells += 1
            slvt += bool(SLVT.search(master))
            vt = VT_NAMES.get(CELL.search(master).group("vt"), CELL.search(master).group("vt"))
            by_vt[vt] = by_vt.get(vt, 0) + 1

    print(f"count_slvt: {args.netlist or args.def_file}: {macros} SRAM macros and {left_out} fill, decap and tap cells left out")
    if unknown:
        print(f"count_slvt: FAIL, masters of no known library: {sorted(unknown.items())[:5]}")
        sys.exit(1)
    if cells == 0:
        print("count_slvt: FAIL, no standard cells found")
        sys.exit(1)

    share = 100.0 * slvt / cells
    for vt in sorted(by_vt):
        print(f"count_slvt: {vt} {by_vt[vt]} cells, {100.0 * by_vt[vt] / cells:.2f}%")
    print(f"count_slvt: {cells} cells, {slvt} SLVT, share {share:.2f}%, limit {limit:.0f}%")
    if share > limit:
        print(f"count_slvt: FAIL, SLVT share {share:.2f}% is above the limit of {limit:.0f}%")
        sys.exit(1)
    print("count_slvt: PASS")


if __name__ == "__main__":
    main()
