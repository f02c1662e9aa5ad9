#!/usr/bin/env python3
"""Marks on the layout picture for the spare cells that a change uses"""

import argparse
import csv
import re

import klayout.lay as lay

FLOP_COLOUR = 0xFFFF3030
GATE_COLOUR = 0xFFFFFFFF


def die_size(def_path):
    """Width and height of the die, in um"""
    units = 1000.0
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"^DIEAREA\s+(.*);", line)
        if match:
            numbers = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
            xs, ys = numbers[0::2], numbers[1::2]
            return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
    raise SystemExit(f"mark: FAIL, no DIEAREA in {def_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--image", required=True, help="picture over the die's area, marked in place")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mapping", required=True, help="spare cells used, with their places in um")
    args = parser.parse_args()

    width_um, height_um = die_size(args.def_file)
    image = lay.PixelBuffer.read_png(args.image)
    scale_x = image.width() / width_um
    scale_y = image.height() / height_um
    marked = 0
    with open(args.mapping) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            x = int(float(row["x_um"]) * scale_x)
            y = int((height_um - float(row["y_um"])) * scale_y)
            colour = FLOP_COLOUR if row["function"].startswith("SDF") else GATE_COLOUR
            # Draw a hollow square of 13 pixels round the cell, two pixels wide
            for ring in (6, 5):
                for step in range(-ring, ring + 1):
                    for px, py in ((x + step, y - ring), (x + step, y + ring), (x - ring, y + step), (x + ring, y + step)):
                        if 0 <= px < image.width() and 0 <= py < image.height():
                            image.set_pixel(px, py, colour)
            marked += 1
    image.write_png(args.image)
    print(f"mark: {marked} spare cells marked on {args.image} (flops red, gates white)")


if __name__ == "__main__":
    main()
