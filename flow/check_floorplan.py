#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import json
import re
import sys

from floorplan import outline, read_lefs, read_settings

# Floorplan utilization may differ from the target by the rounding of the
# die width to two rows.
UTILIZATION_TOLERANCE = 0.5
# Placed utilization adds scan flops (SDFH is a quarter wider than DFFHQN),
# taps, endcaps and repair buffers on top of the floorplan figure.
PLACED_ALLOWANCE = 6.0
# The clock tree, the hold buffers at the macro inputs (planned at 1.2% of the
# core) and the repairs after the tree add about three points to the placed
# figure, so the routed design is allowed three more.
FINAL_ALLOWANCE = PLACED_ALLOWANCE + 3.0
# A hold buffer band may be filled to this share before clock tree synthesis.
BAND_FILL_LIMIT = 0.30

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
ALLOWED_ORIENTS = ("R0", "R180", "MX", "MY")
LEFT_PORTS = re.compile(r"^(q_|apb_|scan_|clk$|rst_n$|pclk$|presetn$)")


def find_section(text, name, design):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return None
    declared = int(match.group(0).split()[1])
    design["sections"][name] = (declared, len(re.findall(r"^\s*-\s", match.group(1), re.M)))
    design["text"][name] = match.group(1)
    return match


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "wires": [], "die": [], "sections": {}, "text": {}}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+(.*?);", text)
    if not units or not die:
        return design
    design["sections"].update(UNITS=None, DIEAREA=None)
    design["units"] = int(units.group(1))
    design["die"] = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    section = find_section(text, "COMPONENTS", design)
    if not section:
        return design
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        elif entry.strip().startswith("-"):
            design["components"][entry.split()[1]] = (entry.split()[2], None, None, None)

    section = find_section(text, "PINS", design)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not name:
            continue
        if not layer or not place:
            design["pins"][name.group(1)] = None
            continue
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        lx, ly, ux, uy = (int(value) for value in layer.groups()[1:])
        if orient != "N":
            design["pins"][name.group(1)] = (layer.group(1), None, orient)
            continue
        design["pins"][name.group(1)] = (layer.group(1), (x + lx, y + ly, x + ux, y + uy), orient)

    section = find_section(text, "BLOCKAGES", design)
    for entry in (section.group(1).split(";") if section else []):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rect:
            kind = "placement" if "PLACEMENT" in entry else "routing"
            design["blockages"].append((kind, "SOFT" in entry or "PARTIAL" in entry, tuple(map(int, rect.groups()))))

    # Wires of every net, special and routed, as layer and box
    for section_name in ("SPECIALNETS", "NETS"):
        section = find_section(text, section_name, design)
        if not section:
            continue
        for segment in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)?([^N+;]*(?:\+\s*SHAPE\s+\S+)?[^N+;]*)", section.group(1)):
            layer, width, body = segment
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body)
            coordinates = []
            for x, y in points:
                x = coordinates[-1][0] if x == "*" else int(x)
                y = coordinates[-1][1] if y == "*" else int(y)
                coordinates.append((x, y))
            if not coordinates:
                continue
            # Special wires end flush with their points, routed wires half a width beyond
            half = int(width or 0) // 2
            xs = [point[0] for point in coordinates]
            ys = [point[1] for point in coordinates]
            end = half if section_name == "NETS" else 0
            along_x = end if len(set(ys)) == 1 else half
            along_y = end if len(set(xs)) == 1 else half
            design["wires"].append((layer, (min(xs) - along_x, min(ys) - along_y, max(xs) + along_x, max(ys) + along_y)))
        for layer, *box in re.findall(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      section.group(1)):
            design["wires"].append((layer, tuple(map(int, box))))
    find_section(text, "VIAS", design)
    return design


# Read the routing and cut layers from the bottom up, and each LEF via's layers
def read_stack(paths):
    layers, vias = [], {}
    for path in paths:
        layer = via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if line.startswith("LAYER "):
                    layer = words[1]
                elif line.startswith("VIA "):
                    via = words[1]
                    vias[via] = set()
                elif line.startswith("END "):
                    layer = via = None
                elif layer and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
                    if (layer, words[1]) not in layers:
                        layers.append((layer, words[1]))
                elif via and words[0] == "LAYER":
                    vias[via].add(words[1])
    return layers, vias


# Collect the layers and vias of the nets and pins
def read_routing(design, lef_vias):
    vias = {name: set(layers) for name, layers in lef_vias.items()}
    for entry in design["text"].get("VIAS", "").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            layers = {layer for group in re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry) for layer in group}
            layers |= set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(?:\+\s*MASK\s+\d+\s+)?([^\s(+]+)", entry))
            vias[name.group(1)] = layers
    wires, used = {}, {}
    for section_name in ("SPECIALNETS", "NETS"):
        text = design["text"][section_name]
        layers = re.findall(r"(?<!\S)(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+([^\s(+;]+)", text)
        layers += re.findall(r"(?<!\S)SHIELD\s+\S+\s+([^\s(+;]+)", text)
        layers += re.findall(r"\+\s*(?:RECT|POLYGON)\s+(?:\+\s*MASK\s+\d+\s+)?([^\s(+;]+)", text)
        for layer in layers:
            wires[layer] = wires.get(layer, 0) + 1
        names = re.findall(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s();]*)", text)
        names += re.findall(r"\+\s*VIA\s+([^\s(+;]+)", text)
        for name in names:
            if name not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                used[name] = used.get(name, 0) + 1
    pin_layers = {}
    pins = design["text"]["PINS"]
    for layer in re.findall(r"(?<!\S)(?:LAYER|POLYGON)\s+([^\s(+;]+)", pins):
        pin_layers[layer] = pin_layers.get(layer, 0) + 1
    for name in re.findall(r"\+\s*VIA\s+([^\s(+;]+)", pins):
        used[name] = used.get(name, 0) + 1
    return wires, used, pin_layers, vias


# Find the unused spare flops, with clock, scan enable and scan input on tie cells
def unused_spare_flops(design):
    ties = {name for name, entry in design["components"].items() if entry[0].startswith("TIE")}
    tied = {}
    for entry in design["text"].get("NETS", "").split(";"):
        if "spare_" not in entry:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
        on_tie = any(name in ties for name, _ in connections)
        for name, pin in connections:
            if name.startswith("spare_"):
                tied[(name, pin)] = on_tie
    return {name for name, entry in design["components"].items()
            if name.startswith("spare_") and entry[0].startswith("SDFH")
            and all(tied.get((name, pin), False) for pin in ("CLK", "SE", "SI"))}


def footprint(master, x, y, orient, masters, units):
    width, height = masters[master]["size"]
    if ORIENTS.get(orient, orient) in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def overlap_area(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, name, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.misses += 1


def main():
    parser = argparse.ArgumentParser(description="Hold the placed or routed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--result-order", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--final", action="store_true", help="hold the routed DEF instead")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    design = read_def(args.def_file)
    report = Report()

    # Check that the DEF holds every section needed
    needed = ["UNITS", "DIEAREA", "COMPONENTS"] + (["PINS", "SPECIALNETS", "NETS"] if args.final else [])
    missing = [name for name in needed if name not in design["sections"]]
    if missing:
        print(f"check_floorplan: FAIL DEF sections: {', '.join(missing)} not found in {args.def_file}")
        sys.exit(1)
    if args.final:
        counts = [(name, *design["sections"][name]) for name in needed[2:]]
        report.check(all(declared == found for _, declared, found in counts), "DEF sections",
                     ", ".join(f"{name} {found} of {declared} entries" for name, declared, found in counts))
    units = design["units"]
    scale = lambda value: round(value * units)

    # Outline
    notch_x, notch_y, width, height = (scale(value) for value in floorplan["notch"])
    expected_die = {(scale(x), scale(y)) for x, y in floorplan["die_polygon"]}
    report.check(set(design["die"]) == expected_die, "outline",
                 f"die polygon {design['die']} against the L of {floorplan['die_width']} um")
    notch = (notch_x, notch_y, width, height)
    if args.final:
        frozen = settings.get("die_width")
        frozen_die = set()
        if isinstance(frozen, float):
            frozen_height, frozen_x, frozen_y = outline(frozen, settings)
            frozen_die = {(scale(x), scale(y)) for x, y in ((0, 0), (frozen, 0), (frozen, frozen_y),
                                                           (frozen_x, frozen_y), (frozen_x, frozen_height), (0, frozen_height))}
        report.check(set(design["die"]) == frozen_die and floorplan["die_width"] == frozen, "frozen outline",
                     f"die width {frozen} um in the settings, {floorplan['die_width']} um in the floorplan, "
                     f"final die polygon {design['die']}")

    # Utilization
    target = settings["utilization_pct"]
    planned = floorplan["utilization_pct"]
    report.check(abs(planned - target) <= UTILIZATION_TOLERANCE, "floorplan utilization",
                 f"{planned:.2f}% of the L core from the netlist, target {target:.1f} +/- {UTILIZATION_TOLERANCE}")
    cell_area = 0.0
    unplaced = []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in masters:
            report.check(False, "masters", f"{name} is a {master}, which no LEF given defines")
            continue
        if x is None:
            unplaced.append(name)
            continue
        size_x, size_y = masters[master]["size"]
        if not master.startswith(("FILLER", "DECAP")):
            cell_area += size_x * size_y
    placed = 100.0 * cell_area / floorplan["core_area"]
    if args.final:
        report.check(target <= placed <= target + FINAL_ALLOWANCE, "final utilization",
                     f"{placed:.2f}% of the L core, cells and macros without fill and decaps, "
                     f"allowed {target:.1f} to {target + FINAL_ALLOWANCE:.1f}")
    else:
        report.check(target <= placed <= target + PLACED_ALLOWANCE, "placed utilization",
                     f"{placed:.2f}% of the L core, cells and macros, allowed {target:.1f} to {target + PLACED_ALLOWANCE:.1f}")
    report.check(not unplaced, "placement", f"{len(unplaced)} unplaced components")

    # Notch
    in_notch = [name for name, (master, x, y, orient) in design["components"].items()
                if x is not None and master in masters and overlaps(footprint(master, x, y, orient, masters, units), notch)]
    report.check(not in_notch, "notch cells", f"{len(in_notch)} components in the notch {in_notch[:3]}")
    wires_in = [layer for layer, box in design["wires"] if overlaps(box, notch)]
    report.check(not wires_in, "notch wires", f"{len(wires_in)} wire shapes in the notch")
    pins_in = [name for name, pin in design["pins"].items() if pin and pin[1] and overlaps(pin[1], notch)]
    report.check(not pins_in, "notch pins", f"{len(pins_in)} pins in the notch {pins_in[:3]}")

    # Macros: orientation, slot, halo and hold buffer band
    macros = {name: entry for name, entry in design["components"].items()
              if entry[0] in masters and masters[entry[0]]["class"] == "BLOCK"}
    report.check(len(macros) == len(floorplan["slots"]), "macro count",
                 f"{len(macros)} macros, {len(floorplan['slots'])} slots")
    halo_x, halo_y = scale(settings["macro_halo_x"]), scale(settings["macro_halo_y"])
    cells = [(name, footprint(master, x, y, orient, masters, units)) for name, (master, x, y, orient)
             in design["components"].items() if x is not None and master in masters and name not in macros]
    bands = [box for kind, soft, box in design["blockages"] if kind == "placement" and soft]
    for name, (master, x, y, orient) in sorted(macros.items()):
        turned = ORIENTS.get(orient, orient)
        report.check(turned in ALLOWED_ORIENTS, "macro orientation", f"{name} {turned}")
        box = footprint(master, x, y, orient, masters, units)
        slot = [slot for slot in floorplan["slots"] if (scale(slot["x"]), scale(slot["y"])) == (x, y)]
        side = "left" if turned in ("R0", "MX") else "right"
        report.check(bool(slot) and slot[0]["pin_side"] == side, "macro slot",
                     f"{name} at ({x / units:.3f}, {y / units:.3f}), pins {side}")
        halo = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        intruders = [cell for cell, cell_box in cells if overlaps(cell_box, halo)]
        report.check(not intruders, "macro halo", f"{name}: {len(intruders)} cells within the halo")
        # Fill closes the hold buffer bands after routing, so only the placed design is held to their density.
        if args.final:
            continue
        edge = box[0] - halo_x if side == "left" else box[2] + halo_x
        band = [band for band in bands if (band[2] if side == "left" else band[0]) == edge and band[1] == box[1]]
        if not band:
            report.check(False, "hold band", f"{name}: no band along its pin edge")
            continue
        used = sum(overlap_area(cell_box, band[0]) for _, cell_box in cells)
        share = used / ((band[0][2] - band[0][0]) * (band[0][3] - band[0][1]))
        report.check(share <= BAND_FILL_LIMIT, "hold band", f"{name}: band {100 * share:.0f}% filled, "
                     f"limit {100 * BAND_FILL_LIMIT:.0f}%")

    # Pins: edge, layer and the result order
    with open(args.result_order) as handle:
        result_order = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    misplaced = []
    for name, pin in sorted(design["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        if pin is None or pin[1] is None:
            misplaced.append(f"{name} unplaced or turned")
            continue
        layer, (lx, ly, ux, uy), _ = pin
        if name.startswith("axi_"):
            good = layer == "M5" and ly == 0
        elif name.startswith("res_"):
            good = layer == "M4" and ux == notch_x and ly >= notch_y and uy <= height
        elif LEFT_PORTS.match(name):
            good = layer == "M4" and lx == 0
        else:
            good = False
        if not good:
            misplaced.append(f"{name} on {layer} at ({lx / units:.3f}, {ly / units:.3f})")
    report.check(not misplaced, "pin sides", f"{len(misplaced)} misplaced {misplaced[:4]}")
    heights = [design["pins"][name][1][1] for name in result_order if design["pins"].get(name)]
    report.check(len(heights) == len(result_order) and heights == sorted(heights, reverse=True), "result order",
                 f"{len(heights)} of {len(result_order)} result pins, top to bottom as written")

    # Supply pins and layers
    supply_layers = {layer for layer, _ in design["wires"]}
    report.check(not supply_layers & {"M8", "M9", "Pad"}, "grid layers", f"wires on {sorted(supply_layers)}")
    layer_names = [f"M{index}" for index in range(1, 10)]
    low, high = settings["min_routing_layer"], settings["max_routing_layer"]
    report.check(high == "M7" and low in layer_names[:7], "routing layers", f"signals on {low} to {high}")

    # Check the routed layers, vias and pins against the top routing layer
    if args.final:
        stack, lef_vias = read_stack(args.lef)
        names = [name for name, _ in stack]
        routing = [name for name, kind in stack if kind == "ROUTING"]
        above = set(names[names.index(high) + 1:]) if high in names else set(names)
        wires, used, pin_layers, vias = read_routing(design, lef_vias)
        unknown = sorted(set(wires) - set(routing)) + sorted(name for name in used if name not in vias)
        report.check(not unknown, "layer and via names", f"{len(unknown)} not in the LEFs {unknown[:4]}")
        counted = lambda table: ", ".join(f"{name} {table[name]}" for name in names if name in table)
        cuts = {}
        for name, count in used.items():
            for layer in vias.get(name, ()):
                if dict(stack).get(layer) == "CUT":
                    cuts[layer] = cuts.get(layer, 0) + count
        print(f"check_floorplan: routing statements by layer: {counted(wires)}")
        print(f"check_floorplan: vias by cut layer: {counted(cuts)}")
        high_wires = sum(count for layer, count in wires.items() if layer in above)
        high_vias = sum(count for name, count in used.items() if vias.get(name, set()) & above)
        high_pins = sum(count for layer, count in pin_layers.items() if layer in above)
        mentions = sum(len(re.findall(r"(?<!\S)(?:" + "|".join(map(re.escape, above)) + r")(?!\S)", design["text"][name]))
                       for name in ("SPECIALNETS", "NETS", "PINS")) if above else 0
        report.check(not (high_wires or high_vias or high_pins or mentions), f"nothing above {high}",
                     f"{high_wires} routing statements, {high_vias} vias and {high_pins} pin shapes on {sorted(above)}, "
                     f"{mentions} mentions of those layers in the nets and pins")

    # Scan chains
    chains = {}
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, kind, name = line.split()
            chains.setdefault(int(chain), []).append((kind, name))
    flop_lengths = [sum(1 for kind, _ in chains[key] if kind == "flop") for key in sorted(chains)]
    report.check(len(chains) == settings["scan_chain_count"], "chain count", f"{len(chains)} chains")
    report.check(bool(flop_lengths) and max(flop_lengths) - min(flop_lengths) <= 1, "chain balance",
                 f"lengths {flop_lengths}")
    # An unused spare flop stays off the chains. Every other scan flop, a spare
    # one with a connected clock among them, must be on one.
    stitched = [name for key in chains for kind, name in chains[key] if kind == "flop"]
    spares = unused_spare_flops(design)
    print(f"check_floorplan: {len(spares)} unused spare flops, with clock, scan enable and scan input on tie cells, "
          f"left off the chains")
    scan_flops = {name.replace("\\", "") for name, entry in design["components"].items()
                  if entry[0].startswith("SDFH") and name not in spares}
    stitched_names = {name.replace("\\", "") for name in stitched}
    off_chains = sorted(scan_flops - stitched_names)
    report.check(len(stitched) == len(stitched_names) == len(scan_flops) and stitched_names == scan_flops,
                 "chain membership", f"{len(stitched)} stitched, {len(scan_flops)} scan flops in the layout besides "
                 f"the unused spares, {len(off_chains)} off the chains {off_chains[:3]}")
    first_stage = re.compile(r"\.stage1(\\?\[\d+\\?\])*(\$.*)?$")
    bad_ends = []
    for key, members in chains.items():
        for index, (kind, name) in enumerate(members):
            ends_segment = index == len(members) - 1 or members[index + 1][0] == "lockup"
            if kind == "flop" and ends_segment and first_stage.search(name):
                bad_ends.append(f"chain {key} at {name}")
    report.check(not bad_ends, "synchronizer ends", f"{len(bad_ends)} chains or segments end on a first stage {bad_ends[:2]}")
    lockups = [key for key in chains for kind, _ in chains[key] if kind == "lockup"]
    report.check(len(lockups) == len(set(lockups)) <= 1, "lockup latches", f"on chains {lockups}")

    if report.misses:
        print(f"check_floorplan: FAIL, {report.misses} checks missed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
