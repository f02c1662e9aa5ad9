#!/usr/bin/env python3
"""Kit cell models for a netlist's threshold flavours"""

import argparse
import pathlib
import re
import sys

CELL_NAME = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="folder of the kit's RVT models")
    parser.add_argument("--own", type=pathlib.Path, nargs="*", default=[], help="models that replace the kit's")
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Collect the cells that the netlist instantiates
    wanted = sorted(set(CELL_NAME.findall(args.netlist.read_text())))
    print(f"kit_cells: {len(wanted)} cell types in {args.netlist}")

    # Read the kit's RVT models and primitives
    kit_modules = {}
    primitives = {}
    kit_files = sorted(args.kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit_files:
        sys.exit(f"kit_cells: no RVT models in {args.kit}")
    for path in kit_files:
        text = path.read_text()
        for match in MODULE.finditer(text):
            kit_modules[match.group(1)] = match.group(0)
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    # Take own models first
    own_names = set()
    own_text = []
    for path in args.own:
        text = path.read_text()
        own_names.update(re.findall(r"^module\s+(\w+)", text, re.M))
        own_text.append(text)

    # Rename each kit model to the flavour that the netlist uses
    # The logic of a cell is the same in every flavour, so the RVT model
    # serves the L and SL cells too.
    renamed = []
    missing = []
    for name in wanted:
        if name in own_names:
            continue
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)
        if base not in kit_modules:
            missing.append(name)
            continue
        body = kit_modules[base]
        renamed.append(re.sub(r"^module\s+\w+", f"module {name}", body, count=1))
    if missing:
        sys.exit("kit_cells: no model for " + " ".join(missing))

    # Write one file, primitives first
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.output.open("w") as out:
        out.write("`timescale 1ns / 1ps\n\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for body in renamed:
            out.write("`celldefine\n" + body + "\n`endcelldefine\n\n")
        for text in own_text:
            out.write(text + "\n")
    print(f"kit_cells: {len(renamed)} kit models and {len(own_names)} own models written to {args.output}")


if __name__ == "__main__":
    main()
