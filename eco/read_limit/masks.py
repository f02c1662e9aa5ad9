#!/usr/bin/env python3
"""Layers in which two GDS files of one layout differ"""

import argparse
import re
import sys

import klayout.db as kdb

LIBRARY_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$|^fakeram")


def layer_names(lyt):
    """GDS layer and datatype to name, from the layer map of the kit's technology file"""
    text = open(lyt).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"masks: FAIL, {path} has {len(tops)} top cells")
    return layout, tops[0]


def library_placements(layout, top):
    """Each library cell placed in the top cell, as its name and transformation"""
    found = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if LIBRARY_CELL.search(name):
            found.append((name, str(instance.cplx_trans)))
    return sorted(found)


def drawing(layout, cell):
    """A library cell's own shapes, layer by layer"""
    shapes = {}
    for info in layout.layer_infos():
        region = kdb.Region(cell.shapes(layout.layer(info)))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    return shapes


def flat(layout, top, key, store):
    """Every shape of one layer, flattened through the hierarchy"""
    index = layout.find_layer(*key)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index), store).flatten()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS before the change")
    parser.add_argument("--final", required=True, help="GDS after the change")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file, for layer names")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names = layer_names(args.lyt)
    start, start_top = read(args.start)
    final, final_top = read(args.final)
    print(f"masks: {args.final} against {args.start}", flush=True)
    lines = []

    # Library cells: the same cells in the same places, drawn the same
    before = library_placements(start, start_top)
    after = library_placements(final, final_top)
    moved = len(set(before) ^ set(after))
    lines.append(f"library cells placed {len(after)}, {moved} differ")
    redrawn = []
    for name in sorted({name for name, _ in after}):
        other = start.cell_by_name(name)
        mine = drawing(final, final.cell(final.cell_by_name(name)))
        theirs = drawing(start, start.cell(other)) if other is not None else {}
        if set(mine) != set(theirs) or any(not (mine[key] ^ theirs[key]).is_empty() for key in mine):
            redrawn.append(name)
    lines.append(f"library cells redrawn {len(redrawn)}" + (f": {' '.join(redrawn[:10])}" if redrawn else ""))

    # Every layer, flattened, as a mask is drawn from it
    keys = {(info.layer, info.datatype) for info in final.layer_infos()}
    keys |= {(info.layer, info.datatype) for info in start.layer_infos()}
    changed = []
    lines.append("layer\tname\tshapes_start\tshapes_final\tdiffering_shapes\tdiffering_um2")
    store = kdb.DeepShapeStore()
    for key in sorted(keys):
        theirs = flat(start, start_top, key, store)
        mine = flat(final, final_top, key, store)
        difference = mine ^ theirs
        name = names.get(key, f"{key[0]}/{key[1]}")
        area = difference.area() * final.dbu * final.dbu
        lines.append(f"{key[0]}/{key[1]}\t{name}\t{theirs.count()}\t{mine.count()}\t{difference.count()}\t{area:.4f}")
        print(f"masks: {lines[-1]}", flush=True)
        if not difference.is_empty():
            changed.append(name)
    lines.append("masks changed: " + (" ".join(changed) if changed else "none"))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"masks: {lines[0]}; {lines[1]}")
    print(f"masks: {lines[-1]}")
    if moved or redrawn:
        sys.exit("masks: FAIL, library cells differ between the two files, so the change is not metal-only")


if __name__ == "__main__":
    main()
