"""Flat gate-level netlists as written by synthesis and by the router"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[().,;\[\]:{}]")
CELL_NAME = re.compile(r"^(?P<function>.+?)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<flavour>f?)_ASAP7_75t_(?P<vt>L|SL|R)$")
DECLARATIONS = {"input", "output", "inout", "wire"}
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BUS_PIN = re.compile(r"^(?P<pin>[A-Za-z_][A-Za-z0-9_]*)\[(?P<bit>\d+)\]$")


def plain(name):
    """A name without the escape and its closing blank"""
    return name[1:] if name.startswith("\\") else name


def function_of(master):
    """The logic function of a kit cell, without drive strength and flavour"""
    match = CELL_NAME.match(master)
    return match.group("function") if match else master


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    """One module: ports, instances and the pins on every net"""

    def __init__(self, path):
        self.module = None
        self.port_list = []
        self.declarations = []
        self.ports = {}
        self.instances = {}
        self.order = []
        self._read(path)
        self.loads = {}
        self.driver = {}

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while tokens[position] != "module":
            position += 1
        self.module = tokens[position + 1]
        position += 2
        while tokens[position] != ";":
            if tokens[position] not in ("(", ")", ","):
                self.port_list.append(plain(tokens[position]))
            position += 1
        position += 1
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                break
            if word in DECLARATIONS:
                position = self._declaration(tokens, position)
                continue
            position = self._instance(tokens, position)

    def _declaration(self, tokens, position):
        kind = tokens[position]
        position += 1
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        names = []
        while tokens[position] != ";":
            if tokens[position] != ",":
                name = plain(tokens[position])
                names.append(name)
                if kind != "wire":
                    if width is None:
                        self.ports[name] = kind
                    else:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
            position += 1
        if kind != "wire":
            self.declarations.append((kind, width, names))
        return position + 1

    def _instance(self, tokens, position):
        master = tokens[position]
        name = plain(tokens[position + 1])
        assert tokens[position + 2] == "(", (master, name, tokens[position + 2])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise ValueError(f"netlist: unexpected {tokens[position]} in {name}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            bus = tokens[position] == "{"
            if bus:
                position += 1
            while tokens[position] not in (")", "}"):
                if tokens[position] == ",":
                    position += 1
                    continue
                net = plain(tokens[position])
                position += 1
                if tokens[position] == "[":
                    net = f"{net}[{tokens[position + 1]}]"
                    position += 3
                nets.append(net)
            if bus:
                position += 1
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            else:
                pins[pin] = nets[0] if nets else None
            position += 1
        self.instances[name] = Instance(name, master, pins)
        self.order.append(name)
        return position + 2

    def connect(self, outputs):
        """Index drivers and loads; outputs(master) gives a master's output pins"""
        self.loads = {}
        self.driver = {}
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("", name)
            else:
                self.loads.setdefault(name, []).append(("", name))
        for instance in self.instances.values():
            outs = outputs(instance.master)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if pin in outs:
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))


def verilog_name(name, ports=()):
    """A name as Verilog writes it, escaped where it is not a plain identifier"""
    if name in ports or SIMPLE.match(name):
        return name
    return f"\\{name} "


def write_verilog(netlist, path, title):
    """The module again, with its instances in order and every net declared"""
    nets = set()
    for instance in netlist.instances.values():
        for net in instance.pins.values():
            if net is not None and net not in netlist.ports:
                nets.add(net)
    with open(path, "w") as handle:
        handle.write(f"/* {title} */\n")
        handle.write(f"module {netlist.module}(" + ", ".join(netlist.port_list) + ");\n")
        for kind, width, names in netlist.declarations:
            bits = f" [{width[0]}:{width[1]}]" if width else ""
            for name in names:
                handle.write(f"  {kind}{bits} {verilog_name(name)};\n")
        for net in sorted(nets):
            handle.write(f"  wire {verilog_name(net)};\n")
        for name, instance in netlist.instances.items():
            buses = {}
            lines = []
            for pin, net in instance.pins.items():
                match = BUS_PIN.match(pin)
                if match:
                    buses.setdefault(match.group("pin"), {})[int(match.group("bit"))] = net
                    continue
                text = verilog_name(net, netlist.ports) if net is not None else ""
                lines.append(f"    .{pin}({text})")
            for pin, bits in buses.items():
                if sorted(bits) != list(range(len(bits))):
                    raise ValueError(f"netlist: bus {pin} of {name} has gaps")
                members = [verilog_name(bits[bit], netlist.ports) for bit in reversed(range(len(bits)))]
                lines.append(f"    .{pin}({{ " + ", ".join(members) + " })")
            handle.write(f"  {instance.master} {verilog_name(name)} (\n" + ",\n".join(lines) + "\n  );\n")
        handle.write("endmodule\n")


def read_lef_cells(paths):
    """Size and pin directions of every macro in LEF files"""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"width": 0.0, "height": 0.0, "outputs": set(), "inputs": set(), "class": ""}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                cells[name]["width"] = float(words[1])
                cells[name]["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                kind = "outputs" if words[1].startswith("OUTPUT") else "inputs"
                cells[name][kind].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells
