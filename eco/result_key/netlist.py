"""Flat gate-level netlists as written by synthesis and by the router"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[().,;\[\]:{}]")
CELL_NAME = re.compile(r"^(?P<function>.+?)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<flavour>f?)_ASAP7_75t_(?P<vt>L|SL|R)$")
DECLARATIONS = {"input", "output", "inout", "wire"}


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
        while tokens[position] != ";":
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
        while tokens[position] != ";":
            if tokens[position] != ",":
                name = plain(tokens[position])
                if kind != "wire":
                    if width is None:
                        self.ports[name] = kind
                    else:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
            position += 1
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
