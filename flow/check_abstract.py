#!/usr/bin/env python3
"""Abstract view check"""

import argparse
import json
import re
import sys

from floorplan import read_settings


def read_abstract(path):
    abstract = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obstructions = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                abstract["name"] = words[1]
            elif words[0] == "SIZE":
                abstract["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                abstract["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in abstract["pins"]:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstructions:
                    abstract["obstructions"].setdefault(layer, [])
            elif words[0] == "RECT":
                rect = tuple(round(float(value) * 1000) for value in words[1:5])
                if in_obstructions:
                    abstract["obstructions"][layer].append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
            elif words[0] == "POLYGON":
                raise ValueError(f"{path}: polygons are not read ({line.strip()})")
    return abstract


def read_def_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layers = set(re.findall(r"\+\s+LAYER\s+(\S+)", entry))
        pins[name.group(1).replace("\\", "")] = (use.group(1) if use else "SIGNAL", layers)
    return units, pins


def read_routing_layers(path):
    with open(path) as handle:
        text = handle.read()
    return [name for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checks:
    def __init__(self):
        self.failed = 0

    def check(self, passed, name, detail):
        print(f"check_abstract: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description="Hold the block's LEF abstract to its layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    checks = Checks()
    abstract = read_abstract(args.lef)
    units, def_pins = read_def_pins(args.def_file)
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    settings = read_settings(args.settings)
    routing_layers = read_routing_layers(args.tech_lef)
    supply_layer = settings["max_routing_layer"]
    parent_layers = routing_layers[routing_layers.index(supply_layer) + 1:]
    die = (0, 0, round(floorplan["die_width"] * 1000), round(floorplan["die_height"] * 1000))
    notch = tuple(round(value * 1000) for value in floorplan["notch"])
    print(f"check_abstract: {args.lef}, {len(abstract['pins'])} pins, "
          f"obstructions on {len(abstract['obstructions'])} layers", flush=True)

    # Compare name and outline
    checks.check(abstract["name"] == args.top, "name", f"macro {abstract['name']}, expected {args.top}")
    size = tuple(round(value * 1000) for value in abstract["size"] or (0, 0))
    checks.check(size == die[2:], "size", f"{size[0] / 1000} by {size[1] / 1000} um, "
                 f"die {die[2] / 1000} by {die[3] / 1000} um")

    # Compare pins with the layout's
    names = set(abstract["pins"])
    expected = set(def_pins)
    checks.check(names == expected, "pin names",
                 f"{len(names)} in the abstract, {len(expected)} in the layout, "
                 f"{len(expected - names)} missing, {len(names - expected)} extra")
    wrong_layer = [name for name in names & expected if def_pins[name][0] == "SIGNAL"
                   and {layer for layer, _ in abstract["pins"][name]["shapes"]} != def_pins[name][1]]
    checks.check(not wrong_layer, "pin layers", f"{len(wrong_layer)} signal pins on other layers than "
                 f"in the layout {sorted(wrong_layer)[:5]}")
    empty = [name for name, pin in abstract["pins"].items() if not pin["shapes"]]
    checks.check(not empty, "pin shapes", f"{len(empty)} pins without a shape {sorted(empty)[:5]}")

    # Keep every pin on the outline and clear of obstructions
    misplaced = set()
    blocked = set()
    for name, pin in abstract["pins"].items():
        for layer, rect in pin["shapes"]:
            inside_die = die[0] <= rect[0] and rect[2] <= die[2] and die[1] <= rect[1] and rect[3] <= die[3]
            on_edge = (rect[0] == die[0] or rect[1] == die[1] or rect[2] == die[2] or rect[3] == die[3]
                       or (rect[2] == notch[0] and rect[1] >= notch[1])
                       or (rect[3] == notch[1] and rect[0] >= notch[0]))
            supply = pin["use"] in ("POWER", "GROUND")
            if not inside_die or overlaps(rect, notch) or not (on_edge or supply):
                misplaced.add(name)
            if any(overlaps(rect, obstruction) for obstruction in abstract["obstructions"].get(layer, [])):
                blocked.add(name)
    checks.check(not misplaced, "pins on the outline", f"{len(misplaced)} off the L outline {sorted(misplaced)[:5]}")
    checks.check(not blocked, "pin access", f"{len(blocked)} covered by an obstruction {sorted(blocked)[:5]}")

    # Keep the supply pins on the top routing layer
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(net, {"use": None, "shapes": []})
        layers = {layer for layer, _ in pin["shapes"]}
        checks.check(pin["use"] == use and layers == {supply_layer}, f"supply {net}",
                     f"use {pin['use']}, {len(pin['shapes'])} shapes on {sorted(layers)}, expected {use} on {supply_layer}")

    # Obstruct every layer of the block up to its top routing layer
    block_layers = routing_layers[:routing_layers.index(supply_layer) + 1]
    bare = [layer for layer in block_layers if not abstract["obstructions"].get(layer)]
    checks.check(not bare, "block layers obstructed", f"no obstruction on {bare} of {block_layers}")

    # Leave the notch open on every layer
    layers = sorted(set(routing_layers) | set(abstract["obstructions"]))
    filled = [layer for layer in layers if any(overlaps(r, notch) for r in abstract["obstructions"].get(layer, []))]
    checks.check(not filled, "notch open",
                 f"notch ({', '.join(str(value / 1000) for value in notch)}) obstructed on {filled} of {len(layers)} layers")

    # Leave the parent's supply layers free over the block
    crowded = [layer for layer in parent_layers if abstract["obstructions"].get(layer)]
    checks.check(not crowded, "parent layers free", f"obstructions on {crowded} of {parent_layers}")

    if checks.failed:
        print(f"check_abstract: FAIL, {checks.failed} checks", flush=True)
        return 1
    print("check_abstract: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
