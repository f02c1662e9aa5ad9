#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import bisect
import heapq
import math
import re
import sys

from floorplan import read_lefs, read_settings

ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CLUSTER = re.compile(r"^(spare_c\d+)_")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


# Tell a spare's kind by its master, where tie cells and fill are no gates
def kind_of(master):
    if master.startswith("TIE"):
        return "tie"
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith(PHYSICAL):
        return None
    return "gate"


# Read the site sizes from the LEFs
def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "SITE" and not line.startswith(" "):
                    name = words[1]
                elif name and words and words[0] == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                    name = None
    return sites


# Read the rows, the spare cells and the area of all standard cells
def read_def(path, masters):
    rows, spares, units = [], [], None
    cell_area = 0.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if match:
                    name, site, x, y, count_x, count_y, step_x, _ = match.groups()
                    rows.append((name, site, int(x), int(y), int(count_x) * int(count_y), int(step_x)))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, _, x, y = match.groups()
                if master not in masters:
                    sys.exit(f"spare_report: FAIL, {name} is a {master}, which no LEF given defines")
                width, height = masters[master]["size"]
                if masters[master]["class"] != "BLOCK" and not master.startswith(("FILLER", "DECAP")):
                    cell_area += width * height
                if name.startswith("spare_"):
                    centre = (int(x) + round(width * units / 2), int(y) + round(height * units / 2))
                    spares.append((name, master, kind_of(master), centre, width * height))
    return units, rows, spares, cell_area


# Find a point's distance to its nth nearest spare of a kind, and the count within reach
def nth_nearest(distances, needed, reach):
    within = sum(1 for distance in distances if distance <= reach)
    if len(distances) < needed:
        return math.inf, within
    return heapq.nsmallest(needed, distances)[-1], within


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells within reach of every row point.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--step", type=float, default=1.0, help="distance between row points, um")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    for name in ("spare_reach", "spare_flops_needed", "spare_gates_needed"):
        if not isinstance(settings.get(name), float):
            sys.exit(f"spare_report: FAIL, no {name} in {' '.join(args.settings)}")
    reach_um = settings["spare_reach"]
    flops_needed = int(settings["spare_flops_needed"])
    gates_needed = int(settings["spare_gates_needed"])

    print(f"spare_report: reading {args.def_file}")
    masters = read_lefs(args.lef)
    sites = read_sites(args.lef)
    units, rows, spares, cell_area = read_def(args.def_file, masters)
    if not rows or not spares:
        sys.exit(f"spare_report: FAIL, {len(rows)} rows and {len(spares)} spare cells in {args.def_file}")
    reach = round(reach_um * units)
    step = round(args.step * units)

    # Sum the spares by kind
    totals = {}
    for _, master, kind, _, area in spares:
        label = kind or "other"
        count, total = totals.get(label, (0, 0.0))
        totals[label] = (count + 1, total + area)
    spare_area = sum(area for _, area in totals.values())
    print("spare_report: spare cells by kind")
    print(f"  {'kind':<6} {'cells':>6} {'area um2':>10}")
    for label in ("flop", "gate", "tie", "other"):
        if label in totals:
            print(f"  {label:<6} {totals[label][0]:>6} {totals[label][1]:>10.2f}")
    print(f"  {'total':<6} {len(spares):>6} {spare_area:>10.2f}")
    print(f"spare_report: {spare_area:.1f} um2 of spares, {100 * spare_area / cell_area:.2f}% of the "
          f"{cell_area:.1f} um2 of standard cells without fill and decaps")
    by_master = {}
    for _, master, kind, _, _ in spares:
        by_master[master] = by_master.get(master, 0) + 1
    print("spare_report: " + ", ".join(f"{count} {master}" for master, count in sorted(by_master.items())))
    clusters = {CLUSTER.match(name).group(1) if CLUSTER.match(name) else name for name, *_ in spares}
    print(f"spare_report: {len(clusters)} clusters")

    # Count the spares within reach of each row point
    # A point's need is the distance at which it reaches the flops and gates
    # it needs, and the worst point is the one with the largest need.
    counted = sorted((centre[0], centre[1], name, kind) for name, _, kind, centre, _ in spares if kind in ("flop", "gate"))
    worst = None
    short = 0
    total_points = 0
    for name, site, x, y, count, step_x in rows:
        if site not in sites:
            sys.exit(f"spare_report: FAIL, row {name} is on site {site}, which no LEF given defines")
        site_width, site_height = (round(value * units) for value in sites[site])
        centre_y = y + site_height // 2
        end = x + (count - 1) * step_x + site_width
        band = [entry for entry in counted if abs(entry[1] - centre_y) <= reach]
        band_x = [entry[0] for entry in band]
        for px in list(range(x, end, step)) + [end]:
            total_points += 1
            first = bisect.bisect_left(band_x, px - reach)
            last = bisect.bisect_right(band_x, px + reach)
            flop_distances, gate_distances = [], []
            for cx, cy, _, kind in band[first:last]:
                distance = math.hypot(cx - px, cy - centre_y)
                (flop_distances if kind == "flop" else gate_distances).append(distance)
            flop_need, flops = nth_nearest(flop_distances, flops_needed, reach)
            gate_need, gates = nth_nearest(gate_distances, gates_needed, reach)
            need = max(flop_need, gate_need)
            if need > reach:
                short += 1
            if worst is None or need > worst[0]:
                worst = (need, name, px, centre_y, flops, gates)

    # Print the worst point and what lies within reach of it
    need, row_name, px, py, flops, gates = worst
    print(f"spare_report: {len(rows)} rows, {total_points} points {args.step:g} um apart, "
          f"each needs {flops_needed} flops and {gates_needed} gates within {reach_um:g} um")
    reached = "never" if need == math.inf else f"within {need / units:.1f} um"
    print(f"spare_report: worst point ({px / units:.3f}, {py / units:.3f}) on {row_name}: "
          f"{flops} flops and {gates} gates within {reach_um:g} um, the {flops_needed} flops and "
          f"{gates_needed} gates it needs {reached}")
    near = {}
    for cx, cy, name, kind in counted:
        distance = math.hypot(cx - px, cy - py)
        if distance <= reach:
            match = CLUSTER.match(name)
            cluster = match.group(1) if match else name
            entry = near.setdefault(cluster, {"flop": 0, "gate": 0, "nearest": distance})
            entry[kind] += 1
            entry["nearest"] = min(entry["nearest"], distance)
    print(f"  {'cluster':<12} {'flops':>5} {'gates':>5} {'nearest um':>10}")
    for cluster, entry in sorted(near.items(), key=lambda item: item[1]["nearest"]):
        print(f"  {cluster:<12} {entry['flop']:>5} {entry['gate']:>5} {entry['nearest'] / units:>10.1f}")

    if short:
        print(f"spare_report: FAIL, {short} of {total_points} row points have fewer than {flops_needed} flops "
              f"or {gates_needed} gates within {reach_um:g} um")
        sys.exit(1)
    print("spare_report: PASS")


if __name__ == "__main__":
    main()
