#!/usr/bin/env python3
"""GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db

# Cut layers from M1 to M7, which every routed block uses
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
PIN_DATATYPE = 251

# A route names its via right after a point
VIA_AFTER_POINT = re.compile(r"\)\s+([A-Za-z_]\w*)")
DEF_KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE"}


def read_design(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Give every LEF by its full path
    # The .lyt's own list counts from the DEF's folder, and a via rule that
    # is not found drops the vias with a warning only.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Take each cell's layout from the kit's GDS, by its FOREIGN name
    cells = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cells.append(layout)
        print(f"gds: {layout.cells()} cells from {path}")
    config.macro_layouts = cells
    via_prefix = config.via_cellname_prefix
    options.lefdef_config = config

    design = db.Layout()
    design.read(args.def_file, options)
    return design, via_prefix


def used_vias(def_file):
    """Names of the vias that the DEF's routes use"""
    names = set()
    routes = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith(("NETS", "SPECIALNETS")):
                routes = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                routes = False
            elif routes:
                names.update(VIA_AFTER_POINT.findall(line))
    return names - DEF_KEYWORDS


def check(design, args):
    faults = []
    top = design.cell(args.top)
    if top is None:
        return [f"no top cell {args.top}"]
    if [cell.name for cell in design.top_cells()] != [args.top]:
        faults.append("top cells other than the design: " + " ".join(cell.name for cell in design.top_cells()))

    # Check that every placed cell has a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = set()
    placed = 0
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(args.via_prefix):
            continue
        placed += 1
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed and allowed.fullmatch(cell.name):
                continue
            empty.add(cell.name)
    if empty:
        faults.append(f"{len(empty)} cells have no layout: " + " ".join(sorted(empty)[:10]))
    print(f"gds: {placed} cells and macros placed in {args.top}")

    # Check that every via of the routes has a layout
    # A via that the reader cannot resolve is dropped with a warning only.
    missing = []
    for name in sorted(used_vias(args.def_file)):
        cell = design.cell(args.via_prefix + name)
        if cell is None or cell.is_empty():
            missing.append(name)
    if missing:
        faults.append(f"{len(missing)} vias of the routes have no layout: " + " ".join(missing[:10]))
    for name, number in VIA_LAYERS.items():
        index = design.find_layer(number, 0)
        shapes = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index).each())
        print(f"gds: {shapes} shapes on {name}")
    pins = 0
    for index in design.layer_indexes():
        if design.get_info(index).datatype == PIN_DATATYPE:
            pins += top.shapes(index).size()
    print(f"gds: {pins} pin shapes on datatype {PIN_DATATYPE}")
    if not pins:
        faults.append(f"no pin shapes on datatype {PIN_DATATYPE}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design, args.via_prefix = read_design(args)

    # Drop layers that have no GDS number
    # The reader keeps placement blockages and regions on named layers, which
    # a GDS file cannot hold.
    for index in list(design.layer_indexes()):
        info = design.get_info(index)
        if info.layer < 0:
            print(f"gds: layer {info.name} left out")
            design.delete_layer(index)

    faults = check(design, args)
    if faults:
        for fault in faults:
            print(f"gds: FAIL {fault}")
        sys.exit(1)

    # Write only the design's tree
    for cell in design.top_cells():
        if cell.name != args.top:
            cell.prune_cell()
    design.write(args.output)
    print(f"gds: wrote {args.output}")


if __name__ == "__main__":
    main()
