#!/usr/bin/env python3
"""Spare cells for revision 1.2 on the derivative's routed layout"""

import argparse
import itertools
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "result_key"))

from netlist import Instance, Netlist, function_of, read_lef_cells, write_verilog  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
# A new flop's place is drawn this many times harder to its clock's bank
# than to any other pin it joins.
CLOCK_WEIGHT = 8
# A scan link between two leaves of one clock gate counts as this much more
# wire than one within a leaf, in um, since leaves differ by the tree's skew.
LEAF_PENALTY = 20.0
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])*(\$.*)?$")
SPARE_FLOP = "SDFH"
RECORD_FLOP = "DFFHQNx1_ASAP7_75t_L"
NET_PREFIX = "read_limit_"

# Spare cells that make each function of the change, with the pin that each
# input takes: one of the function's own inputs, or a tie
IDENTITY = {"NAND2": ("A", "B"), "NOR2": ("A", "B"), "AO21": ("A1", "A2", "B"), "AO22": ("A1", "A2", "B1", "B2"),
            "OA21": ("A1", "A2", "B")}
REALIZATIONS = {
    "AND2": [("AO21", {"A1": "A", "A2": "B", "B": "0"}), ("OA21", {"A1": "A", "A2": "0", "B": "B"}),
             ("AO22", {"A1": "A", "A2": "B", "B1": "0", "B2": "0"}),
             ("OA22", {"A1": "A", "A2": "0", "B1": "B", "B2": "0"})],
    "OR2": [("OA21", {"A1": "A", "A2": "B", "B": "1"}), ("AO21", {"A1": "A", "A2": "1", "B": "B"}),
            ("OA22", {"A1": "A", "A2": "B", "B1": "1", "B2": "1"}),
            ("AO22", {"A1": "A", "A2": "1", "B1": "B", "B2": "1"})],
    "INV": [("INV", {"A": "A"}), ("NAND2", {"A": "A", "B": "1"}), ("NOR2", {"A": "A", "B": "0"}),
            ("XOR2", {"A": "A", "B": "1"})],
    "AO21": [("AO21", {pin: pin for pin in IDENTITY["AO21"]}),
             ("AO22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "1"})],
}
for function, pins in IDENTITY.items():
    REALIZATIONS.setdefault(function, [(function, {pin: pin for pin in pins})])
# A cell of the function's own kind is taken over another kind this much
# farther away, in um, so that the flexible kinds stay free where they can.
OTHER_KIND_PENALTY = 5.0


def log(text):
    print(f"read_limit: {text}", flush=True)


def fail(text):
    sys.exit(f"read_limit: FAIL, {text}")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


# Change list

class Gate:
    def __init__(self, name, function, pins):
        self.name = name
        self.function = function
        self.pins = pins
        self.spare = None
        self.pin_map = None


class Flop:
    def __init__(self, name, register, pins, clock):
        self.name = name
        self.register = register
        self.pins = pins
        self.clock = clock
        self.spare = None
        self.function = SPARE_FLOP


def read_change(path):
    gates = {}
    flops = {}
    rewires = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "gate" and len(words) >= 4:
            pins = dict(word.split("=", 1) for word in words[3:])
            if words[2] not in REALIZATIONS:
                fail(f"{where}: no spare cell makes {words[2]}")
            wanted = sorted(set(REALIZATIONS[words[2]][0][1].values()) - {"0", "1"})
            if sorted(pins) != wanted:
                fail(f"{where}: {words[2]} takes {wanted}, not {sorted(pins)}")
            gates[words[1]] = Gate(words[1], words[2], pins)
        elif words[0] == "flop" and len(words) == 5:
            fields = dict(word.split("=", 1) for word in words[3:])
            if set(fields) != {"D", "clock"}:
                fail(f"{where}: a flop needs D= and clock=")
            flops[words[1]] = Flop(words[1], words[2], {"D": fields["D"]}, fields["clock"])
        elif words[0] == "rewire" and len(words) == 6 and words[2] == "from" and words[4] == "to":
            instance, pin = words[1].rsplit("/", 1)
            rewires.append((instance, pin, words[3], words[5]))
        else:
            fail(f"{where}: cannot read '{line.strip()}'")
    for item in list(gates.values()) + list(flops.values()):
        for signal in item.pins.values():
            if "/" not in signal and signal not in ("0", "1") and signal not in gates and signal not in flops:
                fail(f"{item.name} reads {signal}, which is neither a pin nor a gate of the change")
    return gates, flops, rewires


# Layout views

def read_components(path, lef):
    """Centre and master of every component of a DEF, in um"""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                name, master = plain(match.group(1)), match.group(2)
                size = lef.get(master, {"width": 0.0, "height": 0.0})
                x = int(match.group(3)) / units + size["width"] / 2
                y = int(match.group(4)) / units + size["height"] / 2
                places[name] = (x, y, master)
    return places


def read_chains(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, kind, name = line.split()
        chains.setdefault(int(chain), []).append([kind, plain(name)])
    return [chains[index] for index in sorted(chains)]


def write_chains(chains, path):
    with open(path, "w") as handle:
        handle.write("# chain position kind instance (kind: flop, lockup); SI in, QN out, so each flop inverts\n")
        for index, chain in enumerate(chains):
            for position, (kind, name) in enumerate(chain):
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                handle.write(f"{index} {position} {kind} {escaped}\n")


class Layout:
    """The routed netlist with its places, and the spare cells it holds"""

    def __init__(self, args):
        self.lef = read_lef_cells(args.lef)
        self.netlist = Netlist(args.netlist)
        self.netlist.connect(self.outputs)
        self.places = read_components(args.def_file, self.lef)
        self.spares = {}
        self.ties = {"0": [], "1": []}
        for name, (x, y, master) in self.places.items():
            if not name.startswith("spare_"):
                continue
            function = function_of(master)
            if function.startswith("TIELO"):
                self.ties["0"].append(name)
            elif function.startswith("TIEHI"):
                self.ties["1"].append(name)
            else:
                self.spares.setdefault(function, []).append(name)
        self.used = set()

    def outputs(self, master):
        cell = self.lef.get(master)
        return cell["outputs"] if cell else set()

    def where(self, name):
        x, y, _ = self.places[name]
        return x, y


def root(netlist, net):
    """The driver of a net behind any buffers and inverter pairs, with the polarity between"""
    inverted = False
    seen = 0
    while net is not None and seen < 50:
        driver = netlist.driver.get(net)
        if driver is None or not driver[0]:
            return (driver or ("", net)), inverted
        instance = netlist.instances[driver[0]]
        if BUFFER.match(instance.master):
            net = instance.pins.get("A")
        elif INVERTER.match(instance.master) and inverted_pair(netlist, instance):
            inverted = not inverted
            net = instance.pins.get("A")
        else:
            return driver, inverted
        seen += 1
    return None


def inverted_pair(netlist, instance):
    """Whether an inverter is one of a pair that repair put in, rather than logic"""
    return not instance.name.startswith("_") or instance.name.startswith(("rebuffer", "split"))


def pin_net(netlist, reference, what):
    instance, pin = reference.rsplit("/", 1)
    if instance not in netlist.instances:
        fail(f"{what}: no cell {instance}")
    net = netlist.instances[instance].pins.get(pin)
    if net is None:
        fail(f"{what}: {instance} has no connected pin {pin}")
    return net


class Signals:
    """Signals of the change in one netlist: the synthesized one or the routed one"""

    def __init__(self, netlist, gates, flops, ties):
        self.netlist = netlist
        self.gates = gates
        self.flops = flops
        self.ties = ties

    def net(self, signal, what):
        if signal in self.ties:
            return self.ties[signal]
        if signal in self.gates or signal in self.flops:
            return NET_PREFIX + signal
        return pin_net(self.netlist, signal, what)


def matched_pin(layout, synth, reference, what):
    """The routed pin that carries what the synthesized pin carries

    Repair may swap like pins of a gate or put buffers on a net, so the pin is
    found by the driver behind its net."""
    instance, pin = reference.rsplit("/", 1)
    wanted = root(synth, pin_net(synth, reference, what))
    routed = layout.netlist.instances.get(instance)
    if routed is None:
        fail(f"{what}: {instance} is not in the routed netlist")
    if instance in synth.instances and pin in layout.outputs(routed.master):
        return pin
    candidates = [pin] + sorted(name for name in routed.pins if name != pin)
    for candidate in candidates:
        net = routed.pins.get(candidate)
        if net is not None and candidate not in layout.outputs(routed.master) and root(layout.netlist, net) == wanted:
            return candidate
    fail(f"{what}: no pin of {instance} carries the signal of {reference} ({wanted})")


# Mapping onto spare cells

def anchors(item, layout, rewires):
    """Places of the existing cells that a gate or flop joins"""
    points = []
    for signal in item.pins.values():
        if "/" in signal:
            points.append(layout.where(signal.rsplit("/", 1)[0]))
    if isinstance(item, Flop):
        # A flop keeps close to its clock's bank, since every um of clock
        # wire to it moves the bank's skew.
        points.extend([layout.where(item.clock)] * CLOCK_WEIGHT)
    for instance, _, _, target in rewires:
        if target == item.name:
            points.append(layout.where(instance))
    return points


def neighbours(item, items):
    names = set(value for value in item.pins.values() if value in items)
    for other in items.values():
        if item.name in other.pins.values():
            names.add(other.name)
    return names


def choose(item, target, layout):
    options = [(SPARE_FLOP, None)] if isinstance(item, Flop) else REALIZATIONS[item.function]
    best = None
    for rank, (kind, pin_map) in enumerate(options):
        for name in layout.spares.get(kind, []):
            if name in layout.used:
                continue
            x, y = layout.where(name)
            distance = math.hypot(x - target[0], y - target[1]) + (OTHER_KIND_PENALTY if rank else 0.0)
            if best is None or distance < best[0]:
                best = (distance, name, pin_map)
    if best is None:
        fail(f"no spare cell is left for {item.name} ({item.function})")
    if isinstance(item, Gate):
        item.pin_map = best[2]
    return best[1]


def map_spares(gates, flops, rewires, layout):
    items = dict(gates)
    items.update(flops)
    fixed = {name: anchors(item, layout, rewires) for name, item in items.items()}
    estimate = {}
    for name, points in fixed.items():
        if points:
            estimate[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    # Gates with no existing neighbour start at the mean of their new ones
    for _ in range(len(items)):
        for name, item in items.items():
            if name not in estimate:
                near = [estimate[other] for other in neighbours(item, items) if other in estimate]
                if near:
                    estimate[name] = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))
    missing = [name for name in items if name not in estimate]
    if missing:
        fail(f"no place to aim at for {missing}")
    # Place the flops first, in the change list's order, so that those listed
    # first get the spare flops nearest their banks. Then the gates, the most
    # anchored first, and each again with its neighbours known.
    order = [name for name in items if name in flops]
    order += sorted((name for name in items if name not in flops), key=lambda name: -len(fixed[name]))
    for round_number in range(3):
        for name in order:
            item = items[name]
            if item.spare is not None:
                layout.used.discard(item.spare)
            points = list(fixed[name])
            for other in neighbours(item, items):
                other_item = items[other]
                points.append(layout.where(other_item.spare) if other_item.spare else estimate[other])
            target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            item.spare = choose(item, target, layout)
            layout.used.add(item.spare)
    return items


# Scan chains

def plan_scan(flops, layout, chains):
    """Chain places of the new flops, and flops moved to keep the chains even

    A new flop goes in just before a flop that shares its clock net, so that
    it takes over that flop's scan input with whatever hold buffers the link
    had, and passes its own output on with no skew between the two. The
    APB-clock flops can only join the APB-clock section of the chain that has
    the lockup latch. Flops then move from the longest chains to the shortest
    in the same way, until every chain ends within one flop of the rest. No
    chain may end on a synchronizer's first stage."""
    lockup_chain = [index for index, chain in enumerate(chains) if any(kind == "lockup" for kind, _ in chain)]
    if len(lockup_chain) != 1:
        fail(f"expected one chain with a lockup latch, found {lockup_chain}")
    lockup_chain = lockup_chain[0]
    original = [[tuple(element) for element in chain] for chain in chains]
    chains = [[tuple(element) for element in chain] for chain in chains]
    netlist = layout.netlist
    clock_of = {}
    for chain in chains:
        for kind, name in chain:
            if kind == "flop":
                clock_of[name] = netlist.instances[name].pins.get("CLK")
    for item in flops.values():
        clock_of[item.spare] = netlist.instances[item.clock].pins["CLK"]
    # The clock gate or port behind each leaf net: flops of one gate see
    # about the same clock, leaf to leaf, since the tree balances them.
    roots = {}

    def gate_of(name):
        leaf = clock_of.get(name)
        if leaf not in roots:
            roots[leaf] = root(netlist, leaf) if leaf is not None else None
        return roots[leaf]

    def lockup_position():
        return [kind for kind, _ in chains[lockup_chain]].index("lockup")

    def wire(spare, chain, position):
        x, y = layout.where(spare)
        previous = layout.where(chain[position - 1][1]) if position > 0 else None
        following = layout.where(chain[position][1]) if position < len(chain) else None
        cost = 0.0
        for point in (previous, following):
            if point is not None:
                cost += math.hypot(point[0] - x, point[1] - y)
        if previous is not None and following is not None:
            cost -= math.hypot(previous[0] - following[0], previous[1] - following[1])
        return cost

    def places(name, index, apb_only):
        """Positions in one chain, each with its added wire and whether it shares the clock"""
        chain = chains[index]
        first, last = 1, len(chain)
        if apb_only:
            last = lockup_position()
        elif index == lockup_chain:
            first = lockup_position() + 1
        found = []
        for position in range(first, last + 1):
            if position == len(chain) and FIRST_STAGE.search(name):
                continue
            follower = chain[position][1] if position < len(chain) and chain[position][0] == "flop" else None
            shared = follower is not None and gate_of(follower) == gate_of(name)
            leaf_penalty = 0.0 if follower is not None and clock_of.get(follower) == clock_of[name] else LEAF_PENALTY
            found.append((not shared, wire(name, chain, position) + leaf_penalty, position))
        return found

    def insert(name, index, apb_only, label):
        unshared, cost, position = min(places(name, index, apb_only))
        chains[index].insert(position, ("flop", name))
        link = "beside a flop of its clock gate" if not unshared else "with no flop of its clock gate at hand"
        log(f"scan: {label} ({name}) joins chain {index} at {position}, {link}, {cost:.1f} um of added wire")

    # New flops, each in the chain where it shares a clock net most cheaply
    for item in flops.values():
        apb = False
        if item.clock in [name for _, name in chains[lockup_chain][:lockup_position()]]:
            apb = True
        candidates = [lockup_chain] if apb else range(len(chains))
        index = min(candidates, key=lambda number: min(places(item.spare, number, apb)))
        insert(item.spare, index, apb, item.name)

    # Even out the chains
    # A flop may leave its chain where its successor shares its clock net and
    # takes over its scan input, or where it is the last and leaves no first
    # stage at the end. It joins a shorter chain before a flop of its clock
    # net. Where no such move evens two chains out, a flop moves to a chain one
    # shorter, from which another such move then goes on; only where neither
    # exists does a flop join a chain at its cheapest link.
    new_flops = {item.spare for item in flops.values()}

    def removable(source):
        chain = chains[source]
        floor = lockup_position() + 1 if source == lockup_chain else 1
        for position in range(floor, len(chain)):
            kind, name = chain[position]
            if kind != "flop" or name in new_flops:
                continue
            if position == len(chain) - 1:
                if FIRST_STAGE.search(chain[position - 1][1]) or chain[position - 1][0] != "flop":
                    continue
            elif chain[position + 1][0] != "flop" or gate_of(chain[position + 1][1]) != gate_of(name):
                continue
            yield position, name

    def shared_moves(source, targets):
        mates = {}
        for target in targets:
            for position, (kind, name) in enumerate(chains[target]):
                if kind == "flop" and position > 0:
                    mates.setdefault(gate_of(name), []).append((target, position))
        for position, name in removable(source):
            for target, place in mates.get(gate_of(name), []):
                same_leaf = clock_of.get(chains[target][place][1]) == clock_of[name]
                yield wire(name, chains[target], place) + (0.0 if same_leaf else LEAF_PENALTY), target, name, position

    def move(source, target, name, position):
        del chains[source][position]
        insert(name, target, False, f"moved from chain {source} position {position}")
        moved.append(name)

    moved = []
    while True:
        lengths = [sum(1 for kind, _ in chain if kind == "flop") for chain in chains]
        if max(lengths) - min(lengths) <= 1:
            break
        top = max(lengths)
        longest_chains = [index for index, length in enumerate(lengths) if length == top]
        shortest = [index for index, length in enumerate(lengths) if length <= top - 2]
        options = sorted((option, source) for source in longest_chains for option in shared_moves(source, shortest))
        if options:
            (_, target, name, position), source = options[0]
            move(source, target, name, position)
            continue
        # Two steps, through a chain one shorter than the longest
        lowest = [index for index, length in enumerate(lengths) if length == min(lengths)]
        middle = [index for index, length in enumerate(lengths) if length == top - 1]
        pair = None
        for first, source in sorted((option, source) for source in longest_chains
                                    for option in shared_moves(source, middle)):
            for second in sorted(shared_moves(first[1], lowest))[:1]:
                total = first[0] + second[0]
                if pair is None or total < pair[0]:
                    pair = (total, first, second, source)
            if pair is not None and pair[0] <= first[0]:
                break
        if pair is not None:
            _, first, second, longest = pair
            move(longest, first[1], first[2], first[3])
            # The second flop's place may have shifted with the first's arrival
            chain = chains[first[1]]
            position = [name for _, name in chain].index(second[2])
            move(first[1], second[1], second[2], position)
            continue
        position, name = next(removable(longest_chains[0]), (None, None))
        if name is None:
            fail(f"no flop can move to even out chains of {lengths} flops")
        move(longest_chains[0], lowest[0], name, position)
    lengths = [sum(1 for kind, _ in chain if kind == "flop") for chain in chains]
    log(f"scan: chains of {lengths} flops, {len(moved)} flops moved from chain ends")
    return original, chains, moved


def scan_edits(original, chains, layout, edits, new_outputs):
    """Scan inputs and chain outputs of the rewired chains

    A link that stays keeps its net. A new link takes the net of a link that
    the change broke at the same source, hold buffers and all, and otherwise
    the source's own output net."""
    netlist = layout.netlist

    def output_pin(kind):
        return "QN" if kind == "flop" else "Q"

    def input_pin(kind):
        return "SI" if kind == "flop" else "D"

    # Chain ends: the buffer that drives each scan output
    ends = []
    for index in range(len(original)):
        driver = netlist.driver.get(f"scan_out[{index}]")
        if driver is None or not driver[0] or not BUFFER.match(netlist.instances[driver[0]].master):
            fail(f"scan_out[{index}] is not driven by a buffer")
        ends.append((driver[0], "A"))
        end_root = root(netlist, netlist.instances[driver[0]].pins["A"])
        kind, name = original[index][-1]
        if end_root != ((name, output_pin(kind)), False):
            fail(f"scan_out[{index}] does not come from the chain's last cell {name}")

    # Old links: source -> (sink, net at the sink)
    old_link = {}
    previous_of = {}
    for index, chain in enumerate(original):
        for position in range(1, len(chain) + 1):
            source = chain[position - 1][1]
            if position < len(chain):
                kind, sink = chain[position]
                net = netlist.instances[sink].pins[input_pin(kind)]
                old_link[source] = (sink, net)
                previous_of[sink] = source
            else:
                instance, pin = ends[index]
                old_link[source] = ((instance, pin), netlist.instances[instance].pins[pin])
                previous_of[(instance, pin)] = source
    kinds = {name: kind for chain in chains for kind, name in chain}
    taken = set()
    for index, chain in enumerate(chains):
        sinks = [(kind, name) for kind, name in chain[1:]] + [("end", ends[index])]
        for position, (kind, sink) in enumerate(sinks, 1):
            source = chain[position - 1][1]
            if previous_of.get(sink) == source:
                continue
            link = old_link.get(source)
            if link is not None and link[1] not in taken and not still_linked(link[0], source, chains, ends):
                net = link[1]
            else:
                net = new_outputs.get(source) or netlist.instances[source].pins[output_pin(kinds[source])]
            taken.add(net)
            if kind == "end":
                instance, pin = sink
                edits.append((instance, pin, net))
            else:
                edits.append((sink, input_pin(kind), net))


def still_linked(sink, source, chains, ends):
    for index, chain in enumerate(chains):
        names = [name for _, name in chain] + [ends[index]]
        for position in range(1, len(names)):
            if names[position] == sink and names[position - 1] == source:
                return True
    return False


# Outputs

def layout_edits(gates, flops, rewires, layout, synth):
    """Pin by pin connections of the spare cells and the rewired pins"""
    netlist = layout.netlist
    tie_nets = {}
    edits = []
    items = dict(gates)
    items.update(flops)
    routed = Signals(netlist, gates, flops, {})

    def tie(value, spare):
        x, y = layout.where(spare)
        cells = layout.ties[value]
        if not cells:
            fail(f"the layout has no spare tie cell for {value}")
        nearest = min(cells, key=lambda name: math.hypot(layout.where(name)[0] - x, layout.where(name)[1] - y))
        pin = "L" if value == "0" else "H"
        return netlist.instances[nearest].pins[pin]

    for item in items.values():
        spare = netlist.instances[item.spare]
        cell = layout.lef[spare.master]
        inputs = sorted(pin for pin in cell["inputs"] if pin not in ("VDD", "VSS"))
        outputs = sorted(cell["outputs"])
        if isinstance(item, Gate):
            if sorted(item.pin_map) != inputs:
                fail(f"{item.name}: {item.function} on {spare.master} sets {sorted(item.pin_map)}, not its {inputs}")
            for pin, logical in item.pin_map.items():
                signal = logical if logical in ("0", "1") else item.pins[logical]
                if signal in ("0", "1"):
                    net = tie(signal, item.spare)
                elif "/" in signal:
                    net = netlist.instances[signal.rsplit("/", 1)[0]].pins[matched_pin(layout, synth, signal, item.name)]
                else:
                    net = routed.net(signal, item.name)
                edits.append((item.spare, pin, net))
            if len(outputs) != 1:
                fail(f"{spare.master} has {len(outputs)} outputs")
            edits.append((item.spare, outputs[0], NET_PREFIX + item.name))
        else:
            signal = item.pins["D"]
            if "/" in signal:
                net = netlist.instances[signal.rsplit("/", 1)[0]].pins[matched_pin(layout, synth, signal, item.name)]
            else:
                net = routed.net(signal, item.name)
            reference = netlist.instances[item.clock]
            edits.append((item.spare, "D", net))
            edits.append((item.spare, "CLK", reference.pins["CLK"]))
            edits.append((item.spare, "SE", reference.pins["SE"]))
            edits.append((item.spare, "QN", NET_PREFIX + item.name))
    for instance, pin, old, new in rewires:
        routed_pin = matched_pin(layout, synth, f"{instance}/{pin}", f"rewire {instance}/{pin}")
        edits.append((instance, routed_pin, routed.net(new, f"rewire {instance}/{pin}")))
    return edits


def timed_ends(edits, items, layout):
    """Register inputs, clock-gate enables and ports that the change feeds"""
    netlist = layout.netlist
    sequential = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
    spare_items = {item.spare: item for item in items.values()}
    nets = [net for instance, pin, net in edits if instance in spare_items and
            pin in layout.outputs(netlist.instances[instance].master)]
    ends = set()
    for instance, pin, net in edits:
        master = netlist.instances[instance].master
        if pin in layout.outputs(master):
            continue
        if sequential.match(master):
            if pin != "CLK":
                ends.add(f"{instance}/{pin}")
        elif instance not in spare_items:
            nets.extend(net for name, net in netlist.instances[instance].pins.items()
                        if name in layout.outputs(master))
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if not instance:
                ends.add(pin)
                continue
            master = netlist.instances[instance].master
            if sequential.match(master) or master.startswith("fakeram"):
                ends.add(f"{instance}/{pin}")
            else:
                nets.extend(name for output, name in netlist.instances[instance].pins.items()
                            if output in layout.outputs(master) and name is not None)
    return sorted(ends)


def write_record(gates, flops, rewires, mapping, synth, path, title):
    """The synthesized netlist with the same edit, the netlist of record"""
    ties = {}
    for instance in synth.instances.values():
        if instance.master.startswith("TIELO") and "0" not in ties:
            ties["0"] = instance.pins["L"]
        if instance.master.startswith("TIEHI") and "1" not in ties:
            ties["1"] = instance.pins["H"]
    signals = Signals(synth, gates, flops, ties)
    for name, gate in gates.items():
        spare, master = mapping[name]
        pins = {pin: signals.net(logical if logical in ("0", "1") else gate.pins[logical], name)
                for pin, logical in gate.pin_map.items()}
        output = "Y"
        pins[output] = NET_PREFIX + name
        synth.instances[spare] = Instance(spare, master, pins)
    for name, flop in flops.items():
        clock = synth.instances[flop.clock].pins["CLK"]
        pins = {"CLK": clock, "D": signals.net(flop.pins["D"], name), "QN": NET_PREFIX + name}
        register = flop.register + "$_DFF_P_"
        if register in synth.instances:
            fail(f"{flop.register} is in the synthesized netlist already")
        synth.instances[register] = Instance(register, RECORD_FLOP, pins)
    for instance, pin, old, new in rewires:
        current = synth.instances[instance].pins.get(pin)
        if current != signals.net(old, instance):
            fail(f"rewire {instance}/{pin}: the synthesized netlist has {current} there, not {old}")
        synth.instances[instance].pins[pin] = signals.net(new, instance)
    write_verilog(synth, path, title)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True)
    parser.add_argument("--synth", required=True, help="the derivative's synthesized netlist")
    parser.add_argument("--netlist", required=True, help="the derivative's routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the derivative's final DEF")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--ends", required=True, help="timed ends that the change feeds")
    args = parser.parse_args()

    gates, flops, rewires = read_change(args.change)
    log(f"{len(gates)} gates, {len(flops)} flops and {len(rewires)} rewired pins in {args.change}")
    layout = Layout(args)
    log(f"{sum(len(names) for names in layout.spares.values())} spare cells in {args.def_file}: " +
        ", ".join(f"{function} {len(names)}" for function, names in sorted(layout.spares.items())))
    synth = Netlist(args.synth)
    synth.connect(layout.outputs)
    for instance, pin, old, _ in rewires:
        if synth.instances[instance].pins.get(pin) != pin_net(synth, old, "rewire") and \
                root(synth, synth.instances[instance].pins.get(pin)) != root(synth, pin_net(synth, old, "rewire")):
            fail(f"rewire {instance}/{pin} does not read {old} in the synthesized netlist")

    # Map, then rewire
    items = map_spares(gates, flops, rewires, layout)
    edits = layout_edits(gates, flops, rewires, layout, synth)
    chains = read_chains(args.chains)
    original, chains, moved = plan_scan(flops, layout, chains)
    scan_edits(original, chains, layout, edits, {item.spare: NET_PREFIX + name for name, item in flops.items()})
    write_chains(chains, args.chains_out)

    # Reports
    with open(args.mapping, "w") as handle:
        handle.write("item\tfunction\tspare\tmaster\tx_um\ty_um\twire_um\n")
        for name, item in items.items():
            x, y = layout.where(item.spare)
            points = anchors(item, layout, rewires)
            reach = max((math.hypot(px - x, py - y) for px, py in points), default=0.0)
            handle.write(f"{name}\t{item.function}\t{item.spare}\t{layout.places[item.spare][2]}\t{x:.2f}\t{y:.2f}\t"
                         f"{reach:.1f}\n")
            log(f"{name}: {item.function} on {item.spare} at ({x:.1f}, {y:.1f}), farthest existing pin {reach:.1f} um")
    with open(args.edits, "w") as handle:
        for instance, pin, net in edits:
            handle.write(f"{instance}\t{pin}\t{net}\n")
    log(f"{len(edits)} pin connections in {args.edits}")
    ends = timed_ends(edits, items, layout)
    with open(args.ends, "w") as handle:
        for end in ends:
            handle.write(end.replace("[", "\\[").replace("]", "\\]") + "\n" if "/" in end else end + "\n")
    log(f"{len(ends)} timed ends fed by the change in {args.ends}")
    mapping = {name: (item.spare, layout.places[item.spare][2]) for name, item in items.items()}
    write_record(gates, flops, rewires, mapping, synth, args.record,
                 "Netlist of record of revision 1.2: the derivative's synthesized netlist with the spare-cell edit, "
                 "written by eco/read_limit/plan.py")
    log(f"netlist of record in {args.record}")


if __name__ == "__main__":
    main()
