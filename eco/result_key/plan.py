#!/usr/bin/env python3
"""Netlist edit and placement of the result score change"""

import argparse
import re
import sys

from netlist import Instance, Netlist, function_of, read_lef_cells, write_verilog

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC")
COMMUTATIVE = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
BUFFER = re.compile(r"^(BUF|HB\d)")
NEW_REGISTERS = {
    "u_select.u_merge.survivor_key": "u_select.u_merge.survivor_cand",
    "u_round.res_key": "u_round.res_token",
    "u_round.skid_key": "u_round.skid_token",
}
NEW_PORTS = [f"res_data[{bit}]" for bit in range(16, 32)]
CHANGED_REGISTERS = ["u_regs.apb_prdata[0]", "u_regs.apb_prdata[1]"]


def base_name(name):
    """A register's name without the suffix that synthesis gives its cell"""
    return name.split("$", 1)[0]


def log(text):
    print(f"result_key: {text}", flush=True)


class Edit:
    """The change, built on a netlist of the frozen design"""

    def __init__(self, args):
        self.lef = read_lef_cells(args.lef)
        self.old = Netlist(args.netlist)
        self.old.connect(self.outputs)
        self.new = Netlist(args.synth)
        self.new.connect(self.outputs)
        self.places = read_places(args.def_file) if args.def_file else {}
        self.cells = []
        self.start = set(self.old.instances)
        self.nets = []
        self.connects = []
        self.removed = []
        self.targets = {}
        self.siblings = {}
        self.number = 0
        self.mapped = {}
        self.registers = {}
        for name, instance in self.old.instances.items():
            if instance.master.startswith(SEQUENTIAL):
                self.registers[base_name(name)] = name
        self.roots = {}
        self.table = {}
        for name, instance in self.old.instances.items():
            if self.combinational(instance.master):
                for pin in self.outputs(instance.master):
                    net = instance.pins.get(pin)
                    if net is not None:
                        self.table.setdefault(self.key(instance, pin, self.old_root), net)

    # Cell kinds and names
    def outputs(self, master):
        return self.lef[master]["outputs"]

    def combinational(self, master):
        return not (master.startswith(SEQUENTIAL) or master.startswith("TIE") or BUFFER.match(master)
                    or self.lef[master]["class"].startswith("BLOCK"))

    def fresh(self, kind):
        self.number += 1
        return f"result_key_{kind}_{self.number}"

    # Nets through buffers, and gates by function and inputs
    def old_root(self, net):
        if net in self.roots:
            return self.roots[net]
        root = net
        seen = set()
        while root not in seen:
            seen.add(root)
            driver = self.old.driver.get(root)
            if driver is None or driver[0] == "":
                break
            instance = self.old.instances[driver[0]]
            if not BUFFER.match(instance.master):
                break
            root = instance.pins["A"]
        self.roots[net] = root
        return root

    def key(self, instance, output, root):
        inputs = [(pin, root(net)) for pin, net in instance.pins.items()
                  if pin not in self.outputs(instance.master) and net is not None]
        function = function_of(instance.master)
        if COMMUTATIVE.match(function):
            return (function, output, tuple(sorted(net for _, net in inputs)))
        return (function, output, tuple(sorted(inputs)))

    # Map a net of the new netlist onto the routed one
    def map_net(self, net):
        if net in self.mapped:
            return self.mapped[net]
        driver = self.new.driver.get(net)
        if driver is None:
            sys.exit(f"result_key: net {net} of the new netlist has no driver")
        name, pin = driver
        if name == "":
            result = net
        else:
            instance = self.new.instances[name]
            master = instance.master
            if master.startswith(SEQUENTIAL) or self.lef[master]["class"].startswith("BLOCK"):
                result = self.leaf(instance, pin)
            elif master.startswith("TIE"):
                sys.exit(f"result_key: constant {name} in a copied cone")
            elif BUFFER.match(master):
                result = self.map_net(instance.pins["A"])
            else:
                result = self.copy_gate(instance, pin)
        self.mapped[net] = result
        return result

    def leaf(self, instance, pin):
        if instance.master.startswith(SEQUENTIAL):
            old_name = self.registers.get(base_name(instance.name))
            if old_name is None:
                sys.exit(f"result_key: register {instance.name} of a copied cone is not in the routed netlist")
            if pin != "QN":
                sys.exit(f"result_key: register {instance.name} feeds a cone from {pin}")
            net = self.old.instances[old_name].pins.get("QN")
            if net is None:
                sys.exit(f"result_key: register {old_name} has no QN net")
            return net
        net = self.old.instances[instance.name].pins.get(pin)
        if net is None:
            sys.exit(f"result_key: macro pin {instance.name}/{pin} is open in the routed netlist")
        return net

    def copy_gate(self, instance, output):
        pins = {}
        for pin, net in instance.pins.items():
            if pin not in self.outputs(instance.master) and net is not None:
                pins[pin] = self.map_net(net)
        probe = type("Probe", (), {})()
        probe.master = instance.master
        probe.pins = dict(pins)
        key = self.key(probe, output, self.old_root)
        if key in self.table:
            return self.table[key]
        if len(self.outputs(instance.master)) != 1:
            sys.exit(f"result_key: {instance.master} has more than one output")
        cell = self.fresh("cell")
        net = self.fresh("net")
        pins[output] = net
        self.add_cell(cell, instance.master, pins, f"gate {instance.name}")
        self.table[key] = net
        return net

    # Cells and pins of the routed netlist as it is edited
    def add_cell(self, name, master, pins, reason):
        self.cells.append((name, master, reason))
        self.old.instances[name] = Instance(name, master, dict(pins))
        for pin, net in pins.items():
            if net is None:
                continue
            if net not in self.old.driver and net not in self.old.loads:
                self.nets.append(net)
            if pin in self.outputs(master):
                self.old.driver[net] = (name, pin)
            else:
                self.old.loads.setdefault(net, []).append((name, pin))

    def rewire(self, name, pin, net, reason):
        """Move one input pin to another net"""
        old_net = self.old.instances[name].pins.get(pin)
        if old_net == net:
            return old_net
        self.connects.append((name, pin, old_net, net, reason))
        if old_net is not None:
            self.old.loads[old_net] = [load for load in self.old.loads.get(old_net, []) if load != (name, pin)]
        self.old.loads.setdefault(net, []).append((name, pin))
        self.old.instances[name].pins[pin] = net
        return old_net

    def link_head(self, name, pin):
        """The input that starts the buffers dedicated to one pin"""
        while True:
            net = self.old.instances[name].pins.get(pin) if name else pin
            if net is None:
                return name, pin, None
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "" or len(self.old.loads.get(net, [])) != 1:
                return name, pin, net
            instance = self.old.instances[driver[0]]
            if not BUFFER.match(instance.master):
                return name, pin, net
            name, pin = driver[0], "A"

    def port_head(self, port):
        """The input of the buffers that drive an output port"""
        driver = self.old.driver.get(port)
        if driver is None or driver[0] == "":
            sys.exit(f"result_key: output {port} has no driving cell")
        instance = self.old.instances[driver[0]]
        if not BUFFER.match(instance.master):
            sys.exit(f"result_key: output {port} is driven by {instance.master}, not a port buffer")
        return self.link_head(driver[0], "A")

    # Remove what drives nothing
    def sweep(self, nets):
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net is None or self.old.loads.get(net) or net in self.old.ports:
                continue
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "" or driver[0] not in self.old.instances:
                continue
            instance = self.old.instances[driver[0]]
            master = instance.master
            if master.startswith(SEQUENTIAL) or self.lef[master]["class"].startswith("BLOCK"):
                continue
            self.removed.append((instance.name, master))
            for pin, other in instance.pins.items():
                if other is None:
                    continue
                if pin in self.outputs(master):
                    self.old.driver.pop(other, None)
                else:
                    self.old.loads[other] = [load for load in self.old.loads.get(other, [])
                                             if load != (instance.name, pin)]
                    pending.append(other)
            del self.old.instances[instance.name]


def read_places(path):
    """Lower-left corner of every component of a DEF, in DEF units"""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                places[name] = (int(match.group(3)), int(match.group(4)), match.group(2))
    return places


def read_chains(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, kind, name = line.split()
        chains.setdefault(int(chain), []).append((kind, name.replace("\\[", "[").replace("\\]", "]")))
    return [chains[index] for index in sorted(chains)]


def plan_registers(edit):
    """New registers beside the ones they extend, and the changed D cones"""
    new_registers = []
    for name, instance in edit.new.instances.items():
        base = base_name(name)
        if not instance.master.startswith(SEQUENTIAL) or base in edit.registers:
            continue
        stem, _, bit = base.rpartition("[")
        if stem not in NEW_REGISTERS:
            sys.exit(f"result_key: register {name} of the new netlist is neither in the routed one nor expected")
        sibling = edit.registers.get(f"{NEW_REGISTERS[stem]}[{bit}")
        if sibling is None:
            sys.exit(f"result_key: no register {NEW_REGISTERS[stem]}[{bit} beside {name}")
        new_registers.append((name, sibling))

    # Make the registers first, since their outputs feed each other's cones
    for name, sibling in sorted(new_registers):
        old = edit.old.instances[sibling]
        pins = {pin: old.pins[pin] for pin in ("CLK", "SE") if pin in old.pins}
        pins["QN"] = edit.fresh("net")
        edit.add_cell(name, old.master, pins, f"register beside {sibling}")
        edit.siblings[name] = sibling
        edit.registers[base_name(name)] = name
        if edit.places:
            edit.targets[name] = edit.places[sibling][:2]
    log(f"{len(new_registers)} new registers on the clock nets of the registers they extend")

    for name, _ in sorted(new_registers):
        net = edit.map_net(edit.new.instances[name].pins["D"])
        edit.rewire(name, "D", net, "data input")

    # Changed registers get the D cone of the new netlist
    for base in CHANGED_REGISTERS:
        old_name = edit.registers[base]
        new_name = [name for name in edit.new.instances if base_name(name) == base]
        if len(new_name) != 1:
            sys.exit(f"result_key: register {base} is not in the new netlist once")
        net = edit.map_net(edit.new.instances[new_name[0]].pins["D"])
        head, pin, old_net = edit.link_head(old_name, "D")
        if edit.old_root(old_net) == edit.old_root(net):
            log(f"{base} keeps its D cone")
            continue
        edit.rewire(head, pin, net, f"D cone of {base}")
        edit.sweep([old_net])
        log(f"{base} D cone replaced")


def plan_outputs(edit):
    """Result bits from the new registers in place of the tie cells"""
    old_nets = []
    for port in NEW_PORTS:
        driver = edit.new.driver.get(port)
        if driver is None:
            sys.exit(f"result_key: {port} has no driver in the new netlist")
        net = edit.map_net(port) if driver[0] else port
        head, pin, old_net = edit.port_head(port)
        edit.rewire(head, pin, net, f"drives {port}")
        old_nets.append(old_net)
    edit.sweep(old_nets)
    log(f"{len(NEW_PORTS)} result bits driven, {len(edit.removed)} cells removed in all")


def plan_scan(edit, args):
    """Stitch the new registers and keep the chains within one flop of each other"""
    chains = read_chains(args.chains)
    count = sum(1 for chain in chains for kind, _ in chain if kind == "flop")
    added = [name for name, _, reason in edit.cells if reason.startswith("register")]
    total = count + len(added)
    lengths = [total // len(chains) + (1 if index < total % len(chains) else 0) for index in range(len(chains))]
    # Chain k+1 of the frozen design may be longer than chain k, so the
    # longer chains stay where they were.
    old_lengths = [sum(1 for kind, _ in chain if kind == "flop") for chain in chains]
    order = sorted(range(len(chains)), key=lambda index: (-old_lengths[index], index))
    lengths = sorted(lengths, reverse=True)
    wanted = [0] * len(chains)
    for index, length in zip(order, lengths):
        wanted[index] = length

    # Each new register follows the one it extends
    place = {}
    for index, chain in enumerate(chains):
        for kind, name in chain:
            place[name] = index
    new_chains = [list(chain) for chain in chains]
    for name in added:
        sibling = edit.siblings[name]
        chain = new_chains[place[sibling]]
        position = chain.index(("flop", sibling))
        chain.insert(position + 1, ("flop", name))
    gained = [sum(1 for kind, _ in chain if kind == "flop") - old for chain, old in zip(new_chains, old_lengths)]
    log("stitched beside their registers, chains gain " + " ".join(str(value) for value in gained))

    # Move runs across the boundaries between neighbouring chains
    # The body of a chain starts after its lockup latch, so the APB-clock
    # flops stay at the head of theirs.
    def body_start(chain):
        for position, (kind, _) in enumerate(chain):
            if kind == "lockup":
                return position + 1
        return 0

    moved = 0
    for index in range(len(new_chains) - 1):
        here = new_chains[index]
        there = new_chains[index + 1]
        have = sum(1 for kind, _ in here if kind == "flop")
        if have < wanted[index]:
            start = body_start(there)
            run = there[start:start + wanted[index] - have]
            del there[start:start + len(run)]
            here.extend(run)
            moved += len(run)
        elif have > wanted[index]:
            run = here[len(here) - (have - wanted[index]):]
            del here[len(here) - len(run):]
            start = body_start(there)
            there[start:start] = run
            moved += len(run)
    lengths = [sum(1 for kind, _ in chain if kind == "flop") for chain in new_chains]
    if lengths != wanted or max(lengths) - min(lengths) > 1:
        sys.exit(f"result_key: chain lengths {lengths} after the moves, wanted {wanted}")
    for index, chain in enumerate(new_chains):
        for position, (kind, name) in enumerate(chain):
            if kind != "flop" or ".stage1" not in name:
                continue
            following = chain[position + 1][1] if position + 1 < len(chain) else ""
            if following != name.replace(".stage1", ".stage2"):
                sys.exit(f"result_key: chain {index} separates {name} from its second stage")
    log(f"{moved} flops moved across chain boundaries, lengths " + " ".join(str(value) for value in lengths))

    # Links as they are, from each sink back to its source net
    outputs = {}
    for chain in chains:
        for kind, name in chain:
            outputs[name] = edit.old.instances[name].pins["QN" if kind == "flop" else "Q"]
    for name in added:
        outputs[name] = edit.old.instances[name].pins["QN"]
    inputs = []
    for index, chain in enumerate(chains):
        _, _, net = edit.link_head(chain[0][1], "SI" if chain[0][0] == "flop" else "D")
        inputs.append(net)

    # Links as they must be
    sinks = []
    for index, chain in enumerate(new_chains):
        source = inputs[index]
        for kind, name in chain:
            sinks.append((name, "SI" if kind == "flop" else "D", source))
            source = outputs[name]
        sinks.append(("", f"scan_out[{index}]", source))
    heads = []
    for name, pin, source in sinks:
        if name:
            heads.append(edit.link_head(name, pin) + (source,))
        else:
            heads.append(edit.port_head(pin) + (source,))
    relinked = 0
    for head, pin, current, source in heads:
        if current != source:
            edit.rewire(head, pin, source, "scan link")
            relinked += 1
    log(f"{relinked} scan links changed")
    edit.chains = new_chains


def plan_places(edit):
    """Targets for the new cells: beside their registers, or amid their pins"""
    def centre_of(name):
        if name in edit.targets:
            return edit.targets[name]
        if name in edit.places:
            x, y, _ = edit.places[name]
            return (x, y)
        return None

    for _ in range(4):
        for name, master, reason in edit.cells:
            if reason.startswith("register"):
                continue
            points = []
            for pin, net in edit.old.instances[name].pins.items():
                ends = edit.old.loads.get(net, []) + [edit.old.driver.get(net, ("", ""))]
                for other, _ in ends:
                    if other and other != name:
                        point = centre_of(other)
                        if point:
                            points.append(point)
            if points:
                edit.targets[name] = (sum(x for x, _ in points) // len(points),
                                      sum(y for _, y in points) // len(points))
    for name, master, reason in edit.cells:
        if name not in edit.targets:
            sys.exit(f"result_key: no place found for {name}")


def write(edit, args):
    with open(args.edits, "w") as handle:
        for net in edit.nets:
            handle.write(f"net\t{net}\n")
        for name, master, reason in edit.cells:
            x, y = edit.targets[name]
            handle.write(f"cell\t{name}\t{master}\t{x}\t{y}\n")
        for name, master, reason in edit.cells:
            for pin, net in sorted(edit.old.instances[name].pins.items()):
                if net is not None:
                    handle.write(f"connect\t{name}\t{pin}\t{net}\n")
        for name, pin, old_net, net, reason in edit.connects:
            if name in edit.start:
                handle.write(f"connect\t{name}\t{pin}\t{net}\n")
        for name, master in edit.removed:
            handle.write(f"remove\t{name}\n")

    with open(args.chains_out, "w") as handle:
        handle.write("# chain position kind instance (kind: flop, lockup); SI in, QN out, so each flop inverts\n")
        for index, chain in enumerate(edit.chains):
            for position, (kind, name) in enumerate(chain):
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                handle.write(f"{index} {position} {kind} {escaped}\n")

    with open(args.removed, "w") as handle:
        for name, master in edit.removed:
            handle.write(f"{name}\n")

    with open(args.report, "w") as handle:
        handle.write("change\tcell\tmaster\tpin\tfrom\tto\treason\n")
        for name, master, reason in edit.cells:
            handle.write(f"added\t{name}\t{master}\t-\t-\t-\t{reason}\n")
        for name, master in edit.removed:
            handle.write(f"removed\t{name}\t{master}\t-\t-\t-\tdrives nothing after the change\n")
        for name, pin, old_net, net, reason in edit.connects:
            if name in edit.start:
                master = edit.old.instances[name].master if name in edit.old.instances else "-"
                handle.write(f"rewired\t{name}\t{master}\t{pin}\t{old_net}\t{net}\t{reason}\n")
    flops = sum(1 for _, _, reason in edit.cells if reason.startswith("register"))
    rewired = sum(1 for name, *_ in edit.connects if name in edit.start)
    log(f"{len(edit.cells)} cells added ({flops} registers), {len(edit.removed)} removed, {rewired} pins rewired")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the frozen design, synthesized or routed")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--record", help="write the edited netlist here, and nothing else")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the frozen design")
    parser.add_argument("--chains", help="scan order of the frozen design")
    parser.add_argument("--edits", help="edit list for the layout stage")
    parser.add_argument("--chains-out", help="new scan order")
    parser.add_argument("--report", help="every cell added, removed or rewired")
    parser.add_argument("--removed", help="names of the removed cells")
    args = parser.parse_args()
    layout = ("def_file", "chains", "edits", "chains_out", "report", "removed")
    if not args.record and not all(getattr(args, name) for name in layout):
        parser.error("the layout edit needs --def, --chains, --edits, --chains-out, --report and --removed")
    if args.record and any(getattr(args, name) for name in layout):
        parser.error("--record writes the edited netlist alone")

    edit = Edit(args)
    log(f"{len(edit.old.instances)} cells in {args.netlist}, {len(edit.new.instances)} in the new netlist")
    plan_registers(edit)
    plan_outputs(edit)

    # Netlist of record: the same edit on the synthesized netlist
    if args.record:
        flops = sum(1 for _, _, reason in edit.cells if reason.startswith("register"))
        removed = " ".join(name for name, _ in edit.removed)
        log(f"{len(edit.cells)} cells added ({flops} registers), {len(edit.removed)} removed: {removed}")
        write_verilog(edit.old, args.record, f"Generated by eco/result_key/plan.py --record from {args.netlist} "
                      f"and {args.synth}. Do not edit.")
        log(f"netlist of record in {args.record}")
        return

    plan_scan(edit, args)
    plan_places(edit)
    write(edit, args)


if __name__ == "__main__":
    main()
