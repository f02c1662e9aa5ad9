#!/usr/bin/env python3
"""SLVT share of a netlist"""

import argparse
import re
import sys

from floorplan import read_settings

CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
SLVT = re.compile(r"_ASAP7_75t_SL$")
# Fill, decaps and taps are left out of the count, as are the SRAMs.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "macromodule", "primitive"}


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT cells of a netlist against the layout's limit.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    limit = read_settings(args.settings).get("slvt_limit_pct")
    if not isinstance(limit, float):
        print(f"count_slvt: FAIL, no slvt_limit_pct in {args.settings}")
        sys.exit(1)

    # Sort the instances by master
    cells = slvt = left_out = macros = 0
    unknown = {}
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            if MACRO.match(master):
                macros += 1
            elif not CELL.search(master):
                unknown[master] = unknown.get(master, 0) + 1
            elif PHYSICAL.match(master):
                left_out += 1
            else:
                cells += 1
                slvt += bool(SLVT.search(master))

    print(f"count_slvt: {args.netlist}: {macros} SRAM macros and {left_out} fill, decap and tap cells left out")
    if unknown:
        print(f"count_slvt: FAIL, masters of no known library: {sorted(unknown.items())[:5]}")
        sys.exit(1)
    if cells == 0:
        print("count_slvt: FAIL, no standard cells found")
        sys.exit(1)

    share = 100.0 * slvt / cells
    print(f"count_slvt: {cells} cells, {slvt} SLVT, share {share:.2f}%, limit {limit:.0f}%")
    if share > limit:
        print(f"count_slvt: FAIL, SLVT share {share:.2f}% is above the limit of {limit:.0f}%")
        sys.exit(1)
    print("count_slvt: PASS")


if __name__ == "__main__":
    main()
