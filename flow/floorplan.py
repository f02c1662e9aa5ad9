#!/usr/bin/env python3
"""Floorplan sizes"""

import argparse
import json
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Rows and M4 tracks (pitch 0.048) meet every 2.16 um, so a macro whose
# origin sits on that step has its M4 pins on track.
MACRO_Y_STEP = 2.16

# Macro roles: key buffers, candidate banks, representative-index buffers
SLOTS = (
    ("keybuf", "fakeram7_64x256", 2),
    ("bank", "fakeram7_256x32", 4),
    ("rib", "fakeram7_256x32", 2),
)


def slot_roles(settings):
    # A level may name its own key buffer macro
    keybuf = settings.get("keybuf_master", SLOTS[0][1])
    return tuple((role, keybuf if role == "keybuf" else master, number) for role, master, number in SLOTS)


def read_settings(paths):
    # Later files are read over earlier ones
    settings = {}
    pattern = re.compile(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\"[^\"]*\"|\S+)")
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if not match:
                    continue
                name, value = match.groups()
                value = value.strip('{}"')
                words = value.split()
                try:
                    numbers = [float(word) for word in words]
                    settings[name] = numbers[0] if len(numbers) == 1 else numbers
                except ValueError:
                    settings[name] = value
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "inputs": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                    masters[name]["inputs"].append(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def count_instances(netlist, masters):
    counts = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, step, mode="nearest"):
    units = value / step
    if mode == "down":
        units = math.floor(units + 1e-6)
    elif mode == "up":
        units = math.ceil(units - 1e-6)
    else:
        units = round(units)
    return round(units * step, 3)


def core_area(width, height, notch_x, notch_y, margin):
    core = (width - 2 * margin) * (height - 2 * margin)
    return core - (width - notch_x) * (height - notch_y)


def outline(width, settings):
    height = round(width / 2, 3)
    notch_x = snap(width * (1 - settings["notch_width_share"]), SITE_WIDTH)
    notch_y = snap(height * (1 - settings["notch_height_share"]), ROW_HEIGHT)
    return height, notch_x, notch_y


def solve_width(total_area, settings):
    target = total_area / (settings["utilization_pct"] / 100.0)
    low, high = 10.0, 5000.0
    for _ in range(100):
        width = (low + high) / 2
        height = width / 2
        notch_x = width * (1 - settings["notch_width_share"])
        notch_y = height * (1 - settings["notch_height_share"])
        if core_area(width, height, notch_x, notch_y, settings["core_margin"]) < target:
            low = width
        else:
            high = width
    # W / 2 must be a whole number of rows, so W steps by two rows
    return snap(high, 2 * ROW_HEIGHT)


def hold_band(master, settings, edge_length):
    inputs = len([pin for pin in master["inputs"] if pin != "clk"])
    area = inputs * settings["hold_buffers_per_input"] * settings["hold_buffer_area"]
    return snap(area / (edge_length * settings["hold_band_fill"]), SITE_WIDTH, "up")


def slots_keybuf_notch(width, height, notch_x, notch_y, masters, settings):
    margin = settings["core_margin"]
    slots = []

    # Key buffers: right one flush with the core's right edge, both flush with the notch
    keybuf_width, keybuf_height = masters[settings.get("keybuf_master", SLOTS[0][1])]["size"]
    keybuf_y = snap(notch_y - margin - keybuf_height, MACRO_Y_STEP, "down")
    right_x = snap(width - margin - keybuf_width, SITE_WIDTH, "down")
    left_x = snap(right_x - settings["keybuf_channel"] - keybuf_width, SITE_WIDTH, "down")
    slots.append(("keybuf", 0, left_x, keybuf_y, "R0"))
    slots.append(("keybuf", 1, right_x, keybuf_y, "R0"))

    # Candidate banks: flush with the top edge, mirrored so the pins face the notch edge
    bank_width, bank_height = masters["fakeram7_256x32"]["size"]
    bank_y = snap(height - margin - bank_height, MACRO_Y_STEP, "down")
    last_x = notch_x - margin - settings["merge_band"] - bank_width
    step = bank_width + settings["bank_channel"]
    for index in range(4):
        x = snap(last_x - (3 - index) * step, SITE_WIDTH, "down")
        slots.append(("bank", index, x, bank_y, "MY"))

    # Representative-index buffers: above the AR pins, pins facing the sorter
    rib_y = snap(margin + settings["rib_bottom_band"], MACRO_Y_STEP, "up")
    first_x = width * settings["rib_left_share"]
    for index in range(2):
        x = snap(first_x + index * (bank_width + settings["rib_channel"]), SITE_WIDTH)
        slots.append(("rib", index, x, rib_y, "MY"))

    return slots


def slots_keybuf_left(width, height, notch_x, notch_y, masters, settings):
    margin = settings["core_margin"]
    slots = []

    # Key buffers: on the bottom edge of the left part, pin edges facing each
    # other across the channel that the score array takes
    keybuf_width, keybuf_height = masters[settings["keybuf_master"]]["size"]
    keybuf_y = snap(margin + settings["keybuf_bottom_band"], MACRO_Y_STEP, "up")
    left_x = snap(margin + settings["keybuf_left_band"], SITE_WIDTH, "up")
    right_x = snap(left_x + keybuf_width + settings["keybuf_channel"], SITE_WIDTH, "up")
    slots.append(("keybuf", 0, left_x, keybuf_y, "MY"))
    slots.append(("keybuf", 1, right_x, keybuf_y, "R0"))

    # Candidate banks: under the notch, flush with its lower edge, pins
    # facing the merge engine at the inside corner
    bank_width, bank_height = masters["fakeram7_256x32"]["size"]
    bank_y = snap(notch_y - margin - bank_height, MACRO_Y_STEP, "down")
    step = bank_width + settings["bank_channel"]
    for index in range(4):
        x = snap(notch_x + settings["bank_corner_gap"] + index * step, SITE_WIDTH, "up")
        slots.append(("bank", index, x, bank_y, "R0"))

    # Representative-index buffers: above the AR pins, pins facing the sorter
    rib_y = snap(margin + settings["rib_bottom_band"], MACRO_Y_STEP, "up")
    first_x = width * settings["rib_left_share"]
    for index in range(2):
        x = snap(first_x + index * (bank_width + settings["rib_channel"]), SITE_WIDTH)
        slots.append(("rib", index, x, rib_y, "MY"))
    return slots


def place_slots(width, height, notch_x, notch_y, masters, settings):
    plan = settings.get("macro_plan", "keybuf_notch")
    if plan == "keybuf_notch":
        slots = slots_keybuf_notch(width, height, notch_x, notch_y, masters, settings)
    elif plan == "keybuf_left":
        slots = slots_keybuf_left(width, height, notch_x, notch_y, masters, settings)
    else:
        sys.exit(f"floorplan: unknown macro plan {plan}")
    roles = slot_roles(settings)

    placed = []
    for role, index, x, y, orient in slots:
        master_name = next(slot[1] for slot in roles if slot[0] == role)
        size_x, size_y = masters[master_name]["size"]
        pin_side = "left" if orient in ("R0", "MX") else "right"
        band = hold_band(masters[master_name], settings, size_y)
        placed.append({
            "role": role, "index": index, "master": master_name,
            "x": x, "y": y, "width": size_x, "height": size_y,
            "orient": orient, "pin_side": pin_side, "hold_band": band,
        })
    return placed


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_slots(slots, width, height, notch_x, notch_y, settings):
    margin = settings["core_margin"]
    faults = []
    boxes = []
    for slot in slots:
        box = (slot["x"], slot["y"], slot["x"] + slot["width"], slot["y"] + slot["height"])
        name = f'{slot["role"]}[{slot["index"]}]'
        if box[0] < margin or box[1] < margin or box[2] > width - margin or box[3] > height - margin:
            faults.append(f"{name} leaves the core")
        if overlaps(box, (notch_x - margin, notch_y - margin, width, height)):
            faults.append(f"{name} reaches into the notch")
        for other_name, other in boxes:
            grown = (other[0] - settings["macro_halo_x"], other[1] - settings["macro_halo_y"],
                     other[2] + settings["macro_halo_x"], other[3] + settings["macro_halo_y"])
            if overlaps(box, grown):
                faults.append(f"{name} lies within the halo of {other_name}")
        boxes.append((name, box))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Size the L outline and the macro slots from the netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    counts = count_instances(args.netlist, masters)
    if not counts:
        sys.exit(f"floorplan: no library cells found in {args.netlist}")

    # Measure the netlist
    cell_area = 0.0
    macro_area = 0.0
    for name, count in counts.items():
        size_x, size_y = masters[name]["size"]
        if masters[name]["class"] == "BLOCK":
            macro_area += count * size_x * size_y
        else:
            cell_area += count * size_x * size_y
    expected = {}
    for _, master_name, number in slot_roles(settings):
        expected[master_name] = expected.get(master_name, 0) + number
    for master_name, number in expected.items():
        if counts.get(master_name, 0) != number:
            sys.exit(f"floorplan: {counts.get(master_name, 0)} instances of {master_name}, expected {number}")
    print(f"floorplan: {sum(counts.values())} instances, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")

    # Size the outline
    computed = solve_width(cell_area + macro_area, settings)
    frozen = settings.get("die_width")
    if isinstance(frozen, float):
        width = frozen
        print(f"floorplan: die width {width:.3f} um (frozen; the netlist alone gives {computed:.3f} um)")
    else:
        width = computed
        print(f"floorplan: die width {width:.3f} um (computed for {settings['utilization_pct']:.1f}% utilization)")
    height, notch_x, notch_y = outline(width, settings)
    margin = settings["core_margin"]
    area = core_area(width, height, notch_x, notch_y, margin)
    utilization = 100.0 * (cell_area + macro_area) / area
    print(f"floorplan: die {width:.3f} x {height:.3f} um, notch from ({notch_x:.3f}, {notch_y:.3f}), "
          f"L core {area:.1f} um2, utilization {utilization:.2f}%")

    # Place the macro slots
    slots = place_slots(width, height, notch_x, notch_y, masters, settings)
    faults = check_slots(slots, width, height, notch_x, notch_y, settings)
    for fault in faults:
        print(f"floorplan: {fault}")
    if faults:
        sys.exit(1)
    for slot in slots:
        print(f'floorplan: {slot["role"]}[{slot["index"]}] {slot["master"]} at ({slot["x"]:.3f}, {slot["y"]:.3f}) '
              f'{slot["orient"]}, pins {slot["pin_side"]}, hold band {slot["hold_band"]:.3f} um')

    die = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    top = margin + snap(height - 2 * margin, ROW_HEIGHT, "down")
    right = width - margin
    core = [(margin, margin), (right, margin), (right, notch_y - margin),
            (notch_x - margin, notch_y - margin), (notch_x - margin, top), (margin, top)]
    values = {
        "die_width": width, "die_height": height, "computed_width": computed,
        "notch": [notch_x, notch_y, width, height], "core_margin": margin,
        "die_polygon": die, "core_polygon": core,
        "cell_area": round(cell_area, 3), "macro_area": round(macro_area, 3),
        "core_area": round(area, 3), "utilization_pct": round(utilization, 3),
        "slots": slots,
    }
    with open(args.json, "w") as handle:
        json.dump(values, handle, indent=1)

    # Write the values for the layout scripts
    flat = lambda points: " ".join(f"{x:.3f} {y:.3f}" for x, y in points)
    with open(args.tcl, "w") as handle:
        handle.write("# Floorplan values written by flow/floorplan.py\n")
        handle.write(f"set die_width {width:.3f}\n")
        handle.write(f"set die_height {height:.3f}\n")
        handle.write(f"set notch {{{notch_x:.3f} {notch_y:.3f} {width:.3f} {height:.3f}}}\n")
        handle.write(f"set die_polygon {{{flat(die)}}}\n")
        handle.write(f"set core_polygon {{{flat(core)}}}\n")
        handle.write("set macro_slots {\n")
        for slot in slots:
            handle.write(f'  {{{slot["role"]} {slot["index"]} {slot["master"]} {slot["x"]:.3f} {slot["y"]:.3f} '
                         f'{slot["orient"]} {slot["pin_side"]} {slot["hold_band"]:.3f}}}\n')
        handle.write("}\n")


if __name__ == "__main__":
    main()
