#!/usr/bin/env python3
"""Power by SRAM, clock gate and unit"""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]\.\$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
UNITS = ("u_gather.u_tags", "u_gather", "u_keybuf", "u_score", "u_select.u_sorter", "u_select.u_runs",
         "u_select.u_merge", "u_select", "u_round", "u_regs")
TAG_ENTRY_GATE = re.compile(r"^u_gather\.u_tags\.g_entry\[\d+\]\.u_cg_entry\.u_icg$")
BANK = re.compile(r"^u_select\.u_merge\.g_bank\[(\d)\]\.u_bank\.u_ram$")
MAIN_RESET = re.compile(r"^u_main_reset\.stage2\$\S*\.QN$")


def fail(message):
    print(f"breakdown: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path) as handle:
        return {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}


def read_groups(path):
    groups = {}
    if not path.is_file():
        fail(f"{path} is missing")
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[2]] = fields[1]
    if not groups:
        fail(f"no GROUP lines in {path}")
    return groups


def read_activity(path):
    activity = {}
    if not path.is_file():
        fail(f"{path} is missing")
    for line in open(path):
        match = ACTIVITY.match(line.strip())
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity lines in {path}")
    return activity


def read_netlist(path):
    if not path.is_file():
        fail(f"{path} is missing")
    cells = {}
    for cell, name, body in INSTANCE.findall(open(path).read()):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                # Bus pins of the SRAMs, most significant bit first
                nets = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"no instances in {path}")
    return cells


def clock_pin_energy(lib_path):
    """Energy of one clock transition of an SRAM, from its Liberty view, in joules"""
    text = open(lib_path).read()
    match = re.search(r"pin\s*\(\s*clk\s*\).*?rise_power.*?values\s*\(\s*\"([^\"]+)\"", text, re.S)
    if not match:
        fail(f"no clock-pin energy in {lib_path}")
    values = [float(value) for value in match.group(1).split(",")]
    if max(values) != min(values):
        fail(f"the clock-pin energy of {lib_path} depends on the slew ({values})")
    return values[0] * 1.0e-12


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    if name.startswith("spare_"):
        return "spare cells"
    return "top level"


def milliwatts(value):
    return 1000.0 * value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=pathlib.Path, help="folder of a sign-off power run")
    parser.add_argument("--clock-pins", required=True, type=pathlib.Path, help="table of low_power/clock_pins.tcl")
    parser.add_argument("--lib", required=True, nargs="+", type=pathlib.Path, help="SRAM Liberty views")
    parser.add_argument("--goals", action="store_true", help="work out the level's goals from this run")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Read the run
    power = read_table(args.run / "power" / "instances.tsv")
    groups = read_groups(args.run / "power" / "clocks.log")
    activity = read_activity(args.run / "activity" / "activity.tcl")
    cells = read_netlist(args.run / "layout" / "final.v")
    pins = read_table(args.clock_pins)
    report = args.run / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    figures = json.load(open(report)).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw", "workload_ns", "workload_energy_nj", "period_ns"):
        if key not in figures:
            fail(f"{report} has no {key}")
    clock_hz = 1.0e9 / float(figures["period_ns"])
    energy = {}
    for lib in args.lib:
        energy[lib.name.split(".")[0]] = clock_pin_energy(lib)
    print(f"breakdown: {len(power)} instances, {len(cells)} in the netlist, {len(pins)} clock-pin figures")

    def total(name):
        return float(power[name]["total_w"])

    # Loads of every net
    loads = collections.defaultdict(list)
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            if pin.split("[")[0] not in OUTPUT_PINS:
                loads[net].append((name, pin))

    # SRAMs
    out = []
    sram_rows = []
    bank_idle_w = 0.0
    macro_fixed = {}
    for name, row in sorted(power.items()):
        master = row["cell"]
        if master not in energy:
            continue
        clock_rate = activity.get(f"{name}.clk", (None, None))[0]
        enable = activity.get(f"{name}.ce_in", (None, None))[1]
        if clock_rate is None or enable is None:
            fail(f"no activity for the clock or chip enable of {name}")
        clock_w = energy[master] * clock_rate
        clocked = clock_rate / (2 * clock_hz)
        macro_fixed[name] = 2.0e-3
        if BANK.match(name):
            bank_idle_w += energy[master] * 2 * clock_hz * max(0.0, clocked - enable)
        sram_rows.append((name, master, total(name) + macro_fixed[name], total(name), clock_w, enable, clocked))
    if len([row for row in sram_rows if BANK.match(row[0])]) != 4:
        fail("the run does not hold four candidate banks")

    out.append("SRAMs (mW; fixed is the specification's 2 mW a macro)")
    out.append(f"{'instance':48} {'power':>7} {'views':>7} {'clock':>7} {'enable':>7} {'clocked':>8}")
    for name, master, whole, views, clock_w, enable, clocked in sram_rows:
        out.append(f"{name:48} {milliwatts(whole):7.3f} {milliwatts(views):7.3f} {milliwatts(clock_w):7.3f} "
                   f"{enable:7.3f} {clocked:8.3f}")
    out.append(f"idle clock-pin power of the candidate banks: {milliwatts(bank_idle_w):.3f} mW")
    out.append("")

    # Clock network by gate
    # Each gate's subtree runs through clock buffers down to registers,
    # SRAMs and further gates.
    def is_buffer(name):
        return groups.get(name) == "clock" and not cells[name][0].startswith("ICG")

    def subtree(net):
        found = {"buffers": [], "registers": [], "gates": [], "srams": []}
        visit = [net]
        while visit:
            for load, pin in loads.get(visit.pop(), []):
                cell = cells[load][0]
                if is_buffer(load):
                    found["buffers"].append(load)
                    visit.append(cells[load][1]["Y"])
                elif cell.startswith("ICG"):
                    found["gates"].append(load)
                elif cell in energy:
                    found["srams"].append(load)
                elif load in pins and pins[load]["kind"] == "register" and pin == "CLK":
                    found["registers"].append(load)
        return found

    gates = sorted(name for name, row in pins.items() if row["kind"] == "gate")
    gate_rows = []
    for gate in gates:
        tree = subtree(cells[gate][1]["GCLK"])
        enable = activity.get(f"{gate}.ENA", (None, None))[1]
        gclk = activity.get(f"{gate}.GCLK", (None, None))[0]
        if enable is None or gclk is None:
            fail(f"no activity for {gate}")
        gate_rows.append({
            "gate": gate,
            "enable": enable,
            "clocked": gclk / (2 * clock_hz),
            "gate_w": total(gate),
            "every_cycle_w": float(pins[gate]["clock_only_w"]),
            "buffers": len(tree["buffers"]),
            "buffers_w": sum(total(name) for name in tree["buffers"]),
            "registers": len(tree["registers"]),
            "sinks_w": sum(float(pins[name]["clock_only_w"]) for name in tree["registers"]),
            "gates": len(tree["gates"]),
            "srams": len(tree["srams"]),
        })

    # Trunk: the clock buffers and registers that no gate feeds
    below_gates = set()
    for gate in gates:
        tree = subtree(cells[gate][1]["GCLK"])
        below_gates.update(tree["buffers"])
        below_gates.update(tree["registers"])
    trunk = [name for name in cells if is_buffer(name) and name not in below_gates]
    free = [name for name, row in pins.items() if row["kind"] == "register" and name not in below_gates]
    trunk_w = sum(total(name) for name in trunk)
    free_w = sum(float(pins[name]["clock_only_w"]) for name in free)
    top_gates = [row for row in gate_rows if row["gate"] not in
                 {child for gate in gates for child in subtree(cells[gate][1]["GCLK"])["gates"]}]
    every_cycle_w = sum(row["every_cycle_w"] for row in top_gates)

    out.append("Clock network by gate (mW; every cycle is the gate's power with its enable held low)")
    out.append(f"{'gate':58} {'enable':>6} {'clocked':>7} {'gate':>6} {'every':>6} {'bufs':>4} {'bufs':>6} "
               f"{'regs':>5} {'sinks':>6} {'gates':>5}")
    for row in sorted(gate_rows, key=lambda row: -(row["gate_w"] + row["buffers_w"] + row["sinks_w"])):
        out.append(f"{row['gate']:58} {row['enable']:6.3f} {row['clocked']:7.3f} {milliwatts(row['gate_w']):6.3f} "
                   f"{milliwatts(row['every_cycle_w']):6.3f} {row['buffers']:4d} {milliwatts(row['buffers_w']):6.3f} "
                   f"{row['registers']:5d} {milliwatts(row['sinks_w']):6.3f} {row['gates']:5d}")
    out.append(f"trunk: {len(trunk)} buffers {milliwatts(trunk_w):.3f} mW; {len(free)} ungated registers, "
               f"clock pins {milliwatts(free_w):.3f} mW; {len(top_gates)} gates on the free-running clock, "
               f"every cycle {milliwatts(every_cycle_w):.3f} mW")

    # Tag FIFO entry gates and the buffers that feed only them
    entries = [row for row in gate_rows if TAG_ENTRY_GATE.match(row["gate"])]
    entry_names = {row["gate"] for row in entries}
    only_entries = []
    for name in cells:
        if is_buffer(name):
            tree = subtree(cells[name][1]["Y"])
            if tree["gates"] and set(tree["gates"]) <= entry_names and not tree["registers"] and not tree["srams"]:
                only_entries.append(name)
    entry_every_w = sum(row["every_cycle_w"] for row in entries)
    only_entries_w = sum(total(name) for name in only_entries)
    out.append(f"tag FIFO entry gates: {len(entries)}, every cycle {milliwatts(entry_every_w):.3f} mW; "
               f"{len(only_entries)} buffers that feed only them, {milliwatts(only_entries_w):.3f} mW")
    out.append("")

    # Registers and logic by unit
    # Synthesis names logic cells by number, so each logic cell goes to the
    # unit of the nearest register or SRAM that its output reaches.
    drivers = {}
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                drivers[net] = name
    owner = {}
    visit = collections.deque()
    for name, (cell, connections) in cells.items():
        if cell in energy or (name in pins and pins[name]["kind"] == "register"):
            owner[name] = unit_of(name)
            visit.append(name)
    while visit:
        name = visit.popleft()
        for pin, net in cells[name][1].items():
            if pin.split("[")[0] in OUTPUT_PINS or pin == "CLK":
                continue
            driver = drivers.get(net)
            if driver is None or driver in owner or groups.get(driver) == "clock":
                continue
            owner[driver] = owner[name]
            visit.append(driver)

    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, row in power.items():
        if row["cell"] in energy or groups.get(name) == "clock":
            continue
        unit = units[owner.get(name, unit_of(name))]
        if name in pins and pins[name]["kind"] == "register":
            unit[0] += 1
            unit[1] += total(name)
            unit[2] += float(pins[name]["clock_only_w"])
        else:
            unit[3] += total(name)
    out.append("Registers and logic by unit (mW)")
    out.append(f"{'unit':22} {'registers':>9} {'sequential':>10} {'clock pins':>10} {'logic':>7}")
    for unit, (count, sequential, clock_pins, logic) in sorted(units.items(), key=lambda item: -item[1][1]):
        out.append(f"{unit:22} {count:9d} {milliwatts(sequential):10.3f} {milliwatts(clock_pins):10.3f} "
                   f"{milliwatts(logic):7.3f}")
    out.append("")

    # Sums against the run's figures
    sums = {
        "macro_power_mw": milliwatts(sum(row[2] for row in sram_rows)),
        "clock_power_mw": milliwatts(sum(total(name) for name in power if groups.get(name) == "clock")),
        "sequential_power_mw": milliwatts(sum(unit[1] for unit in units.values())),
        "leakage_power_mw": milliwatts(sum(float(row["leakage_w"]) for row in power.values())),
    }
    out.append("Groups (mW) from the instances, against the run's figures")
    for key, value in sums.items():
        out.append(f"{key:22} {value:9.3f} {figures[key]:9.3f}")
        if abs(value - figures[key]) > 0.005 * max(1.0, figures[key]):
            fail(f"{key} sums to {value:.3f} from the instances, but the run gives {figures[key]:.3f}")
    for key in ("power_mw", "combinational_power_mw", "workload_ns", "workload_energy_nj"):
        out.append(f"{key:22} {'':9} {figures[key]:9.3f}")
    out.append("")

    result = {
        "run": str(args.run),
        "figures": {key: figures[key] for key in ("power_mw", "macro_power_mw", "clock_power_mw",
                                                  "sequential_power_mw", "combinational_power_mw",
                                                  "leakage_power_mw", "workload_ns", "workload_energy_nj")},
        "bank_idle_clock_mw": milliwatts(bank_idle_w),
        "tag_entry_gates": len(entries),
        "tag_entry_every_cycle_mw": milliwatts(entry_every_w),
        "tag_entry_buffers": len(only_entries),
        "tag_entry_buffers_mw": milliwatts(only_entries_w),
    }

    # Goals of the level, from the control
    if args.goals:
        if len(entries) != 128:
            fail(f"{len(entries)} tag FIFO entry gates on the free-running clock, not 128")

        # Count the cycles that the bank gates open for reset
        # Every gate opens while the main reset is held, so the banks stay
        # clocked in those cycles, idle or not.
        reset = [value[1] for name, value in activity.items() if MAIN_RESET.match(name)]
        if len(reset) != 1:
            fail(f"{len(reset)} outputs of the main reset synchronizer in the activity, not 1")
        bank_energy = sum(energy[row[1]] for row in sram_rows if BANK.match(row[0]))
        reset_mw = milliwatts(bank_energy * 2 * clock_hz * reset[0])
        result["reset_share"] = reset[0]
        result["bank_reset_clock_mw"] = reset_mw
        out.append(f"main reset held in {100 * reset[0]:.4f}% of the workload, "
                   f"bank clock pins in those cycles {reset_mw:.3f} mW")
        macro_cut = milliwatts(bank_idle_w) - reset_mw
        clock_cut = 0.75 * milliwatts(entry_every_w + only_entries_w)
        goals = {
            "macro_power_mw": figures["macro_power_mw"] - macro_cut,
            "clock_power_mw": figures["clock_power_mw"] - clock_cut,
            "power_mw": figures["power_mw"] - macro_cut - clock_cut,
            "leakage_power_mw": 1.03 * figures["leakage_power_mw"],
        }
        result["goals"] = goals
        out.append("Goals of the level")
        out.append(f"macro_power_mw   {figures['macro_power_mw']:.3f} - ({milliwatts(bank_idle_w):.3f} idle bank"
                   f" clock pins - {reset_mw:.3f} in reset) = {goals['macro_power_mw']:.3f}")
        out.append(f"clock_power_mw   {figures['clock_power_mw']:.3f} - 0.75 x ({milliwatts(entry_every_w):.3f}"
                   f" + {milliwatts(only_entries_w):.3f}) = {goals['clock_power_mw']:.3f}")
        out.append(f"power_mw         {figures['power_mw']:.3f} - {macro_cut:.3f} - {clock_cut:.3f}"
                   f" = {goals['power_mw']:.3f}")
        out.append(f"leakage_power_mw 1.03 x {figures['leakage_power_mw']:.3f} = {goals['leakage_power_mw']:.3f}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "breakdown.txt").write_text("\n".join(out) + "\n")
    (args.out / "breakdown.json").write_text(json.dumps(result, indent=1) + "\n")
    print("\n".join(out))
    print(f"breakdown: wrote {args.out}/breakdown.txt and breakdown.json")


if __name__ == "__main__":
    main()
