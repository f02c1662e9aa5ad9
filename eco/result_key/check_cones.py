#!/usr/bin/env python3
"""Registers whose logic the change must leave cell for cell as it was"""

import argparse
import fnmatch
import sys

from netlist import Netlist, read_lef_cells

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC")


def base_name(name):
    return name.split("$", 1)[0]


class Cones:
    """D cones of one netlist, back to registers, ports and macros"""

    def __init__(self, path, lef):
        self.lef = lef
        self.netlist = Netlist(path)
        self.netlist.connect(lambda master: lef[master]["outputs"])
        self.registers = {}
        for name, instance in self.netlist.instances.items():
            if instance.master.startswith(SEQUENTIAL):
                self.registers[base_name(name)] = name

    def source(self, net):
        """A net by what drives it, since net names differ between runs"""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("open", net)
        name, pin = driver
        return ("port", pin) if name == "" else (name, pin)

    def cone(self, register):
        """Every cell of the D cone with its master and the sources of its inputs"""
        cells = {}
        pending = [self.netlist.instances[register].pins.get("D")]
        while pending:
            net = pending.pop()
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "" or driver[0] in cells:
                continue
            instance = self.netlist.instances[driver[0]]
            master = instance.master
            if master.startswith(SEQUENTIAL) or self.lef[master]["class"].startswith("BLOCK"):
                continue
            outputs = self.lef[master]["outputs"]
            inputs = {pin: self.source(other) for pin, other in instance.pins.items()
                      if pin not in outputs and other is not None}
            cells[instance.name] = (master, tuple(sorted(inputs.items())))
            pending.extend(other for pin, other in instance.pins.items() if pin not in outputs and other)
        return cells, self.source(self.netlist.instances[register].pins.get("D"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed netlist before the change")
    parser.add_argument("--final", required=True, help="routed netlist after the change")
    parser.add_argument("--registers", nargs="+", required=True, help="register names, as patterns")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    lef = read_lef_cells(args.lef)
    start = Cones(args.start, lef)
    final = Cones(args.final, lef)
    names = sorted(name for name in start.registers
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not names:
        sys.exit(f"check_cones: FAIL, no register of {args.start} matches {' '.join(args.registers)}")

    # Compare each register's cone, cell for cell
    differ = []
    cells = 0
    for name in names:
        if name not in final.registers:
            differ.append(f"{name}: missing after the change")
            continue
        before, before_d = start.cone(start.registers[name])
        after, after_d = final.cone(final.registers[name])
        cells += len(before)
        if before_d != after_d:
            differ.append(f"{name}: D driven by {after_d}, was {before_d}")
        for cell in sorted(set(before) | set(after)):
            if before.get(cell) != after.get(cell):
                differ.append(f"{name}: cell {cell} is {after.get(cell)}, was {before.get(cell)}")
                break
    for line in differ[:20]:
        print(f"check_cones: {line}")
    if differ:
        sys.exit(f"check_cones: FAIL, {len(differ)} of {len(names)} registers' cones changed")
    print(f"check_cones: PASS, {len(names)} registers with {cells} cells in their cones, each cell as it was")


if __name__ == "__main__":
    main()
