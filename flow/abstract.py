#!/usr/bin/env python3
"""Abstract view obstructions"""

import argparse
import json
import sys

from check_abstract import overlaps, read_abstract, read_routing_layers
from floorplan import read_settings


def subtract(rect, cut):
    if not overlaps(rect, cut):
        return [rect]
    pieces = []
    if rect[0] < cut[0]:
        pieces.append((rect[0], rect[1], cut[0], rect[3]))
    if cut[2] < rect[2]:
        pieces.append((cut[2], rect[1], rect[2], rect[3]))
    left, right = max(rect[0], cut[0]), min(rect[2], cut[2])
    if rect[1] < cut[1]:
        pieces.append((left, rect[1], right, cut[1]))
    if cut[3] < rect[3]:
        pieces.append((left, cut[3], right, rect[3]))
    return pieces


def subtract_all(rects, cuts):
    for cut in cuts:
        rects = [piece for rect in rects for piece in subtract(rect, cut)]
    return rects


def read_spacings(path):
    spacings = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
            elif len(words) >= 2 and words[0] == "SPACING" and layer and layer not in spacings:
                try:
                    spacings[layer] = round(float(words[1]) * 1000)
                except ValueError:
                    pass
    return spacings


def pin_clearance(rect, die, notch, spacing):
    # Widen a pin along its edge, keeping its depth
    if rect[0] == die[0] or rect[2] in (die[2], notch[0]):
        return (rect[0], rect[1] - spacing, rect[2], rect[3] + spacing)
    return (rect[0] - spacing, rect[1], rect[2] + spacing, rect[3])


def main():
    parser = argparse.ArgumentParser(description="Fit the obstructions of a LEF abstract to the L outline and its pins.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("-o", dest="output", required=True)
    args = parser.parse_args()

    abstract = read_abstract(args.lef)
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    settings = read_settings(args.settings)
    routing_layers = read_routing_layers(args.tech_lef)
    spacings = read_spacings(args.tech_lef)
    parent_layers = routing_layers[routing_layers.index(settings["max_routing_layer"]) + 1:]
    die = (0, 0, round(floorplan["die_width"] * 1000), round(floorplan["die_height"] * 1000))
    notch = tuple(round(value * 1000) for value in floorplan["notch"])

    # Collect the cuts of each layer
    cuts = {}
    for pin in abstract["pins"].values():
        for layer, rect in pin["shapes"]:
            if pin["use"] in ("POWER", "GROUND"):
                cuts.setdefault(layer, []).append(rect)
            else:
                cuts.setdefault(layer, []).append(pin_clearance(rect, die, notch, spacings.get(layer, 0)))

    # Rebuild the obstructions
    # The parent's supply layers carry nothing of the block, and the notch is
    # left open on every layer, because the result pins are reached through it.
    obstructions = {}
    for layer, rects in abstract["obstructions"].items():
        if layer in parent_layers:
            print(f"abstract: {layer} left free, {len(rects)} obstructions dropped", flush=True)
            continue
        rects = subtract_all(rects, [notch] + cuts.get(layer, []))
        obstructions[layer] = rects
        print(f"abstract: {layer} {len(rects)} obstructions, {len(cuts.get(layer, []))} pin cuts", flush=True)

    # Write the abstract with its new obstructions
    with open(args.lef) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    # Allow the four orientations that keep the straps and pins in their
    # preferred directions, and never a turn by 90 degrees
    size = next(index for index, line in enumerate(lines) if line.strip().startswith("SIZE "))
    if any(line.strip().startswith("SYMMETRY") for line in lines[:start]):
        sys.exit("abstract: the written abstract already has a SYMMETRY statement")
    lines.insert(size + 1, "  SYMMETRY X Y ;\n")
    start += 1
    end += 1
    with open(args.output, "w") as handle:
        handle.writelines(lines[:start + 1])
        for layer, rects in obstructions.items():
            handle.write(f"    LAYER {layer} ;\n")
            for rect in rects:
                handle.write("     RECT  " + " ".join(f"{value / 1000:g}" for value in rect) + " ;\n")
        handle.writelines(lines[end:])
    print(f"abstract: wrote {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
