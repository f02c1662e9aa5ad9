#!/usr/bin/env python3
"""Pin placement"""

import argparse
import json
import re
import sys

from floorplan import read_settings

# Track grids of the pin layers (offset, pitch) across the edge they sit on
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}


def read_ports(netlist, top):
    ports = []
    in_top = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{top}\b", line):
                in_top = True
                continue
            if in_top and re.match(r"^\s*endmodule", line):
                break
            match = declaration.match(line) if in_top else None
            if not match:
                continue
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports.append(name)
                continue
            step = 1 if int(lsb) <= int(msb) else -1
            for bit in range(int(lsb), int(msb) + step, step):
                ports.append(f"{name}[{bit}]")
    if not ports:
        sys.exit(f"pins: no ports of {top} in {netlist}")
    return ports


def bit_order(name):
    match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def group_ports(ports, result_order):
    groups = {"result": [], "ar": [], "r": [], "query": [], "control": [], "apb": [], "scan": []}
    control = ["clk", "rst_n", "pclk", "presetn", "scan_en"]
    for port in ports:
        base = bit_order(port)[0]
        if port in result_order:
            continue
        if base.startswith("res_"):
            sys.exit(f"pins: {port} is missing from the result pin order")
        elif base.startswith("axi_ar"):
            groups["ar"].append(port)
        elif base.startswith("axi_r"):
            groups["r"].append(port)
        elif base.startswith("q_"):
            groups["query"].append(port)
        elif base.startswith("apb_"):
            groups["apb"].append(port)
        elif base in ("scan_in", "scan_out"):
            groups["scan"].append(port)
        elif base in control:
            groups["control"].append(port)
        else:
            sys.exit(f"pins: {port} belongs to no pin group")
    for name in result_order:
        if name not in ports:
            sys.exit(f"pins: {name} of the result pin order is not a port")
    groups["result"] = list(result_order)
    # keep the declaration order of buses, bits ascending
    for name in ("ar", "r", "query", "apb", "scan"):
        first = {}
        for index, port in enumerate(groups[name]):
            first.setdefault(bit_order(port)[0], index)
        groups[name].sort(key=lambda port: (first[bit_order(port)[0]], bit_order(port)[1]))
    return groups


def on_track(value, layer, low, high):
    offset, pitch = TRACKS[layer]
    steps = round((value - offset) / pitch)
    snapped = offset + steps * pitch
    while snapped < low:
        snapped += pitch
    while snapped > high:
        snapped -= pitch
    return round(snapped, 3)


def spread(count, start, end, layer, reverse=False):
    positions = []
    used = set()
    for index in range(count):
        value = start + (index + 0.5) * (end - start) / count
        value = on_track(value, layer, start, end)
        if value in used:
            sys.exit("pins: an edge span holds too few tracks for its group")
        used.add(value)
        positions.append(value)
    return positions[::-1] if reverse else positions


def main():
    parser = argparse.ArgumentParser(description="Place the block's pins on their edges.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tka_top")
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--result-order", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    with open(args.result_order) as handle:
        result_order = [line.strip() for line in handle if line.strip() and not line.startswith("#")]

    ports = read_ports(args.netlist, args.top)
    groups = group_ports(ports, result_order)
    width = floorplan["die_width"]
    height = floorplan["die_height"]
    notch_x, notch_y = floorplan["notch"][0], floorplan["notch"][1]
    side = settings["pin_layer_side"]
    bottom = settings["pin_layer_bottom"]

    # Each pin reaches this far into the die from its edge
    depth = settings["pin_depth"]
    half = depth / 2

    placements = []

    # Bottom edge: AR under the gather engine, R under the key buffers
    for name, span in (("ar", "pin_span_ar"), ("r", "pin_span_r")):
        low, high = settings[span]
        xs = spread(len(groups[name]), low * width, high * width, bottom)
        placements += [(port, bottom, x, half, "bottom") for port, x in zip(groups[name], xs)]

    # Left edge, top to bottom: query, clock and reset, APB, scan
    for name, span in (("query", "pin_span_query"), ("control", "pin_span_control"),
                       ("apb", "pin_span_apb"), ("scan", "pin_span_scan")):
        low, high = settings[span]
        ys = spread(len(groups[name]), low * height, high * height, side, reverse=True)
        placements += [(port, side, half, y, "left") for port, y in zip(groups[name], ys)]

    # Notch edge, top to bottom in the written order
    low, high = settings["pin_span_result"]
    edge = height - notch_y
    ys = spread(len(groups["result"]), notch_y + low * edge, notch_y + high * edge, side, reverse=True)
    placements += [(port, side, notch_x - half, y, "notch") for port, y in zip(groups["result"], ys)]

    if len(placements) != len(ports):
        sys.exit(f"pins: placed {len(placements)} of {len(ports)} ports")
    for name, members in groups.items():
        print(f"pins: {name:8s} {len(members):4d} pins")

    with open(args.tcl, "w") as handle:
        handle.write("# Pin places written by flow/pins.py\n")
        handle.write(f"set pin_depth {depth:.3f}\n")
        handle.write("set pin_places {\n")
        for port, layer, x, y, edge_name in placements:
            handle.write(f"  {{{{{port}}} {layer} {x:.3f} {y:.3f} {edge_name}}}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
