#!/usr/bin/env python3
"""ECO changes and their report"""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

from floorplan import read_settings

CELL_NAME = re.compile(r"^(?P<function>.+?)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<flavour>f?)_ASAP7_75t_(?P<vt>L|SL|R)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CHANGE_FIELDS = ("kind", "target", "cell", "check", "mode", "corner", "endpoint", "slack_ps", "group", "note")
APPLIED_FIELDS = ("kind", "target", "cell", "verdict", "instance", "net", "before", "after")


def words(value):
    return value.split() if isinstance(value, str) else [str(value)]


def read_rows(path, width):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != width:
                sys.exit(f"eco: {path}:{number}: {len(fields)} fields, expected {width}")
            rows.append(fields)
    return rows


def read_summary(path):
    values = {}
    for line in open(path):
        name, _, value = line.strip().partition(" ")
        values[name] = value
    return values


def slack(text):
    return None if text == "-" else float(text)


class Timing:
    """One timing run of the ECO stage: every mode's reports"""

    def __init__(self, folder, label):
        self.modes = sorted(
            os.path.basename(path)[len(label) + 1:-len("_ends.tsv")]
            for path in glob.glob(os.path.join(folder, f"{label}_*_ends.tsv"))
        )
        if not self.modes:
            sys.exit(f"eco: no timing reports {label}_*_ends.tsv in {folder}")
        self.ends = []
        self.paths = {}
        self.pins = {}
        self.keep = {}
        self.setup = {}
        self.watch = {}
        for mode in self.modes:
            prefix = os.path.join(folder, f"{label}_{mode}")
            for check, corner, pin, value in read_rows(prefix + "_ends.tsv", 4):
                self.ends.append((check, mode, corner, pin, float(value)))
            for endpoint, index, pin, arrival in read_rows(prefix + "_paths.tsv", 4):
                self.paths.setdefault((mode, endpoint), []).append((int(index), pin, float(arrival)))
            for fields in read_rows(prefix + "_pins.tsv", 9):
                keys = ("instance", "master", "direction", "net", "net_type", "driver", "driver_instance", "driver_master")
                self.pins[fields[0]] = dict(zip(keys, fields[1:]))
            for name, reason in read_rows(prefix + "_keep.tsv", 2):
                self.keep[name] = reason
            for pin, value in read_rows(prefix + "_setup.tsv", 2):
                self.setup[(mode, pin)] = float(value)
            if os.path.exists(prefix + "_watch.tsv"):
                for check, corner, pin, value in read_rows(prefix + "_watch.tsv", 4):
                    self.watch[(check, mode, corner, pin)] = slack(value)

    def setup_room(self, pin):
        """Least setup slack of a pin over the modes, None if never timed"""
        values = [self.setup[(mode, pin)] for mode in self.modes if (mode, pin) in self.setup]
        return min(values) if values else None


class Library:
    """The cells that sizing may choose from"""

    def __init__(self, lefs, allowed, barred):
        self.groups = {}
        self.allowed = set()
        for path in lefs:
            for line in open(path):
                match = re.match(r"^MACRO\s+(\S+)", line)
                if not match:
                    continue
                name = match.group(1)
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed):
                    continue
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in barred):
                    continue
                parts = CELL_NAME.match(name)
                if not parts or SEQUENTIAL.match(parts["function"]):
                    continue
                self.allowed.add(name)
                key = (parts["function"], parts["vt"])
                self.groups.setdefault(key, []).append((self.drive(parts["drive"]), parts["flavour"], name))
        for sizes in self.groups.values():
            sizes.sort()

    @staticmethod
    def drive(text):
        return float(text.replace("p", ".")) if not text.startswith("p") else float("0." + text[1:])

    def larger(self, master, count=1):
        """The next larger drives of the same function and threshold voltage"""
        parts = CELL_NAME.match(master)
        if not parts:
            return []
        drive = self.drive(parts["drive"])
        sizes = self.groups.get((parts["function"], parts["vt"]), [])
        return [name for size, _, name in sizes if size > drive][:count]

    def slvt(self, master):
        """The SLVT twin of an LVT cell"""
        parts = CELL_NAME.match(master)
        if not parts or parts["vt"] != "L":
            return None
        twin = master[: -len("_L")] + "_SL"
        return twin if twin in self.allowed else None


def plan(args, settings):
    before = Timing(args.folder, "before")
    library = Library(args.lef, words(settings["eco_size_cells"]), args.dont_use.split())
    summary = read_summary(os.path.join(args.reports, f"5_eco_before_{before.modes[0]}_summary.txt"))
    cells = int(summary["cells"])
    hold_margin = settings["eco_hold_margin"]
    setup_margin = settings["eco_setup_margin"]
    keep_patterns = words(settings["eco_keep_cells"])

    changes = []
    left = []
    watch = []
    resized = set()
    groups = [0]

    def kept(instance):
        if instance in before.keep:
            return before.keep[instance]
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in keep_patterns):
            return "setting"
        return None

    def change(kind, target, cell, check, mode, corner, endpoint, value, note=""):
        changes.append((kind, target, cell, check, mode, corner, endpoint, f"{value:.2f}", str(groups[0]), note))

    def choices(master):
        """Larger sizes, then the SLVT twins of the cell and of those sizes"""
        larger = library.larger(master, int(settings["eco_sizes_per_driver"]))
        twins = [library.slvt(name) for name in [master] + larger]
        return larger + [name for name in twins if name]

    # Hold: buffers at the load pin, as many as the worst corner needs and
    # setup in every mode allows
    worst = {}
    for check, mode, corner, pin, value in before.ends:
        if check == "hold" and value < hold_margin:
            if pin not in worst or value < worst[pin][2]:
                worst[pin] = (mode, corner, value)
    for pin, (mode, corner, value) in sorted(worst.items(), key=lambda item: item[1][2]):
        info = before.pins.get(pin)
        if info is None or info["instance"] == "-":
            left.append(("hold", pin, f"{value:.2f}", "no cell pin (a port)"))
            continue
        reason = kept(info["instance"])
        if reason or info["net_type"] == "CLOCK":
            left.append(("hold", pin, f"{value:.2f}", f"kept ({reason or 'clock net'})"))
            continue
        need = hold_margin - value
        count = math.ceil(need / settings["eco_hold_cell_delay_fast"])
        room = before.setup_room(pin)
        if room is None:
            left.append(("hold", pin, f"{value:.2f}", "no setup slack known"))
            continue
        fits = math.floor((room - setup_margin) / settings["eco_hold_cell_delay_slow"])
        count = min(count, fits, int(settings["eco_hold_cells_per_pin"]))
        if count < 1:
            left.append(("hold", pin, f"{value:.2f}", f"setup slack {room:.1f} ps leaves no room"))
            continue
        note = f"{count} of {math.ceil(need / settings['eco_hold_cell_delay_fast'])}"
        groups[0] += 1
        for _ in range(count):
            change("hold", pin, settings["eco_hold_cell"], "hold", mode, corner, pin, value, note)
        watch.append(pin)

    # Setup: offer sizes for the slowest drivers of each failing path
    # The router's script times each choice and keeps the best that helps.
    failing = {}
    for check, mode, corner, pin, value in before.ends:
        if check == "setup" and value < setup_margin:
            if pin not in failing or value < failing[pin][1]:
                failing[pin] = (mode, value)
    for endpoint, (mode, value) in sorted(failing.items(), key=lambda item: item[1][1]):
        points = sorted(before.paths.get((mode, endpoint), []))
        stages = []
        for position, (_, pin, arrival) in enumerate(points):
            info = before.pins.get(pin)
            if not info or info["direction"] != "OUTPUT" or position == 0:
                continue
            instance = info["instance"]
            if kept(instance) or SEQUENTIAL.match(info["master"]) or info["net_type"] == "CLOCK":
                continue
            later = points[position + 1][2] if position + 1 < len(points) else arrival
            stages.append((later - points[position - 1][2], instance, info["master"]))
        stages.sort(reverse=True)
        drivers = 0
        for delay, instance, master in stages:
            if drivers >= settings["eco_setup_drivers_per_path"]:
                break
            if instance in resized:
                continue
            targets = choices(master)
            if not targets:
                continue
            resized.add(instance)
            drivers += 1
            groups[0] += 1
            for target in targets:
                change("size", instance, target, "setup", mode, "slow", endpoint, value,
                       f"from {master}, stage {delay:.1f} ps")
        if drivers == 0:
            left.append(("setup", endpoint, f"{value:.2f}", "no driver on the path can be sized"))
        watch.append(endpoint)

    # Slew and load: offer sizes for the driver, then a buffer behind it
    seen = set()
    for check, mode, corner, pin, value in sorted(before.ends, key=lambda row: row[4]):
        if check not in ("slew", "capacitance"):
            continue
        info = before.pins.get(pin)
        if not info or info["driver"] in ("-", "port"):
            left.append((check, pin, f"{value:.2f}", "driven by a port or by nothing"))
            continue
        net = info["net"]
        if net in seen:
            continue
        seen.add(net)
        driver = info["driver_instance"]
        reason = kept(driver)
        if reason or info["net_type"] == "CLOCK":
            left.append((check, pin, f"{value:.2f}", f"kept ({reason or 'clock net'})"))
            continue
        if driver in resized:
            continue
        groups[0] += 1
        if not SEQUENTIAL.match(info["driver_master"]):
            resized.add(driver)
            for target in choices(info["driver_master"]):
                change("size", driver, target, check, mode, corner, pin, value, f"from {info['driver_master']}")
        change("drive", net, settings["eco_drive_buffer"], check, mode, corner, pin, value,
               f"behind {driver} ({info['driver_master']})")

    if groups[0] > settings["eco_max_changes"]:
        sys.exit(f"eco: {groups[0]} changes, more than the {settings['eco_max_changes']:.0f} a round may make")

    with open(os.path.join(args.folder, "changes.tsv"), "w") as handle:
        for row in changes:
            handle.write("\t".join(row) + "\n")
    with open(os.path.join(args.folder, "left.tsv"), "w") as handle:
        for row in left:
            handle.write("\t".join(row) + "\n")
    with open(os.path.join(args.folder, "watch.txt"), "w") as handle:
        for pin in dict.fromkeys(watch):
            handle.write(pin + "\n")
    kinds = {}
    for row in changes:
        kinds[row[0]] = kinds.get(row[0], 0) + 1
    print(f"eco: {groups[0]} changes offered as {len(changes)} choices"
          f" ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) or 'none'}), {len(left)} misses left alone")
    for row in left:
        print(f"eco: left {row[0]} at {row[1]} ({row[2]} ps): {row[3]}")


def report(args, settings):
    before = Timing(args.folder, "before")
    after = Timing(args.folder, "after")
    changes = read_rows(os.path.join(args.folder, "changes.tsv"), len(CHANGE_FIELDS))
    applied = read_rows(os.path.join(args.folder, "applied.tsv"), len(APPLIED_FIELDS)) if changes else []
    left = read_rows(os.path.join(args.folder, "left.tsv"), 4)
    if len(applied) != len(changes):
        sys.exit(f"eco: {len(changes)} changes planned but {len(applied)} judged")
    hold_margin = settings["eco_hold_margin"]
    setup_margin = settings["eco_setup_margin"]

    # Every choice with its verdict, the slack it was judged by in the
    # router's session, and the slack after extraction for those kept
    lines = []
    header = ("change", "cell", "verdict", "instance", "net", "reason", "before", "judged", "after", "setup after")
    table = []
    made = []
    for number, (row, result) in enumerate(zip(changes, applied), 1):
        fields = dict(zip(CHANGE_FIELDS, row))
        result = dict(zip(APPLIED_FIELDS, result))
        if (result["kind"], result["target"], result["cell"]) != (fields["kind"], fields["target"], fields["cell"]):
            sys.exit(f"eco: change {number} was planned as {fields['kind']} {fields['target']} but judged as"
                     f" {result['kind']} {result['target']}")
        reason = f"{fields['check']} {fields['mode']} {fields['corner']} at {fields['endpoint']}"
        if fields["note"]:
            reason += f" ({fields['note']})"
        later = "-"
        setup_after = "-"
        if result["verdict"] in ("kept", "applied"):
            made.append(fields["kind"])
            if fields["check"] in ("hold", "setup"):
                value = after.watch.get((fields["check"], fields["mode"], fields["corner"], fields["endpoint"]))
                later = "untimed" if value is None else f"{value:+.1f}"
            else:
                still = [end for end in after.ends if end[0] == fields["check"] and end[3] == fields["endpoint"]]
                later = f"{min(end[4] for end in still):+.1f}" if still else "met"
            setups = [after.watch.get(("setup", mode, "slow", fields["endpoint"])) for mode in after.modes]
            setups = [value for value in setups if value is not None]
            setup_after = f"{min(setups):+.1f}" if setups else "-"
        judged = "-" if result["after"] == "-" else f"{result['before']} to {result['after']}"
        table.append((f"{number} {fields['kind']}", fields["cell"], result["verdict"], result["instance"], result["net"],
                      reason, f"{float(fields['slack_ps']):+.1f}", judged, later, setup_after))
    if table:
        widths = [max(len(str(row[column])) for row in table + [header]) for column in range(len(header))]
        for row in [header] + table:
            lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    else:
        lines.append("No change: every end met its margin, so the routed layout was written unchanged.")
    if table and not made:
        lines.append("No change helped, so the routed layout was written unchanged.")
    for row in left:
        lines.append(f"left {row[0]} at {row[1]} ({row[2]} ps): {row[3]}")

    # Before and after, each mode at each corner
    summary = []
    lines.append("")
    lines.append(f"{'figure':40s}  {'before':>9s}  {'after':>9s}")
    for mode in after.modes:
        first = read_summary(os.path.join(args.reports, f"5_eco_before_{mode}_summary.txt"))
        last = read_summary(os.path.join(args.reports, f"5_eco_after_{mode}_summary.txt"))
        for name in first:
            if name in ("cells", "slvt_pct") and mode != after.modes[0]:
                continue
            label = name if name in ("cells", "slvt_pct") else f"{mode}_{name}"
            summary.append(f"{label}_before {first[name]}")
            summary.append(f"{label}_after {last[name]}")
            lines.append(f"{label:40s}  {first[name]:>9}  {last[name]:>9}")

    # Misses that remain
    remaining = {"hold": 0, "setup": 0, "slew": 0, "capacitance": 0}
    for check, mode, corner, pin, value in after.ends:
        margin = {"hold": hold_margin, "setup": setup_margin}.get(check, 0.0)
        if value < margin:
            remaining[check] += 1
    drc = read_summary(os.path.join(args.reports, "5_eco_drc.txt"))
    summary.append(f"changes {len(made)}")
    summary.append(f"hold_buffers {made.count('hold')}")
    summary.append(f"resized_cells {made.count('size')}")
    summary.append(f"drive_buffers {made.count('drive')}")
    summary.append(f"refused_choices {sum(1 for row in applied if row[3].startswith('refused'))}")
    summary.append(f"left_alone {len(left)}")
    for check, count in remaining.items():
        summary.append(f"{check}_misses_after {count}")
    summary.append(f"router_violations {drc['router_violations']}")

    with open(os.path.join(args.reports, "5_eco_changes.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.reports, "5_eco_summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    for line in lines + summary:
        print(f"5_eco: {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("plan", "report"))
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--folder", required=True, help="folder of the ECO's timing reports and change list")
    parser.add_argument("--reports", required=True, help="folder of the stage summaries")
    parser.add_argument("--lef", nargs="+", default=[], help="cell LEFs, for the sizes of each cell")
    parser.add_argument("--dont-use", default="", help="barred cells, as patterns")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    if args.action == "plan":
        if not args.lef:
            sys.exit("eco: plan needs the cell LEFs")
        plan(args, settings)
    else:
        report(args, settings)


if __name__ == "__main__":
    main()
