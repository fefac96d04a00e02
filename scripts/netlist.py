"""Routed netlists as the layout writes them, read for tracing through cells"""

import re
from pathlib import Path

from layout import CheckError

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
BUFFERING = re.compile(r"^(BUF|HB\dx|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")


def bit_name(name):
    """One spelling for a net: escaped names lose their backslash where they need none"""
    if name.startswith("\\"):
        plain = name[1:]
        return plain if IDENTIFIER.fullmatch(plain) else name
    return name


def directions(path):
    """Direction of every pin of every module in a file of cell or macro models"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    pins = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
        found = {}
        direction = None
        for token in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|[;)]", match.group(2)):
            if token in ("input", "output", "inout"):
                direction = token
            elif token in (";", ")"):
                direction = None
            elif direction and token[0] != "[" and token not in ("logic", "wire", "reg", "signed"):
                found[token] = direction
        pins[match.group(1)] = found
    return pins


class Module:
    """Ports, instances and assignments of one module, every connection split into bits"""

    def __init__(self, name, text):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for net in names.split(","):
                    net = bit_name(net.strip())
                    if msb is not None:
                        self.widths[net] = (int(msb), int(lsb))
                    if kind != "wire":
                        self.ports[net] = kind
                continue
            if statement.startswith("assign "):
                left, right = statement[len("assign "):].split("=", 1)
                left, right = self.bits(left), self.bits(right)
                if len(left) != len(right):
                    raise CheckError(f"{name}: unequal assignment '{statement[:80]}'")
                self.aliases.update(zip(left, right))
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise CheckError(f"{name}: unreadable statement '{statement[:80]}'")
            cell, label, body = instance.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin.group(1)] = self.bits(pin.group(2))
            self.instances[bit_name(label)] = (cell, pins)

    def bits(self, expression):
        """Nets of an expression, most significant bit first"""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            found = []
            for part in re.findall(r"\\\S+|[^,\s{}]+(?:\s*\[\d+(?::\d+)?\])?", expression[1:-1]):
                found += self.bits(part)
            return found
        constant = re.fullmatch(r"(\d+)'[bh]([0-9a-fA-F]+)", expression)
        if constant:
            return [f"1'b{bit}" for bit in format(int(constant.group(2), 2 if "b" in expression else 16),
                                                   f"0{constant.group(1)}b")]
        if expression.startswith("\\"):
            return [bit_name(expression.split()[0])]
        selected = re.fullmatch(r"(\w+)\s*\[(\d+)(?::(\d+))?\]", expression)
        if selected:
            net, high, low = selected.group(1), int(selected.group(2)), selected.group(3)
            low = high if low is None else int(low)
            step = -1 if high >= low else 1
            return [f"{net}[{i}]" for i in range(high, low + step, step)]
        if expression in self.widths:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{i}]" for i in range(high, low + step, step)]
        return [bit_name(expression)]

    def port_bits(self, name):
        if name in self.widths:
            return self.bits(name)
        return [name]


def read_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
        modules[match.group(1)] = Module(match.group(1), match.group(3))
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


class Tracer:
    """Drivers and loads of every net of one module, with the pin directions of its cells"""

    def __init__(self, module, pins):
        self.module = module
        self.pins = pins
        self.driver = {}
        self.loads = {}
        for label, (cell, connections) in module.instances.items():
            if cell not in pins:
                raise CheckError(f"{module.name}: no model gives the pins of {cell} ({label})")
            for pin, nets in connections.items():
                direction = pins[cell].get(pin)
                if direction is None:
                    raise CheckError(f"{module.name}: {cell} has no pin {pin} ({label})")
                width = len(nets)
                for position, net in enumerate(nets):
                    place = (label, pin, width - 1 - position)
                    if direction == "output":
                        self.driver[net] = place
                    else:
                        self.loads.setdefault(net, []).append(place)

    def cell(self, label):
        return self.module.instances[label][0]

    def net(self, label, pin, bit=0):
        nets = self.module.instances[label][1].get(pin, [])
        if not nets:
            raise CheckError(f"{self.module.name}: {label} has nothing on {pin}")
        return nets[len(nets) - 1 - bit]

    def source(self, net):
        """What drives a net past assignments: an instance pin, a port or a constant"""
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        if net in self.driver:
            return ("cell", *self.driver[net])
        base = net.split("[")[0]
        if self.module.ports.get(base) == "input":
            return ("port", net)
        if net.startswith("1'b"):
            return ("constant", net)
        raise CheckError(f"{self.module.name}: nothing drives {net}")

    def through_buffers(self, net):
        """The source of a net past buffers and inverters, and how many inverters it passed"""
        inversions = 0
        while True:
            source = self.source(net)
            if source[0] != "cell":
                return source, inversions
            cell = self.cell(source[1])
            if BUFFERING.match(cell) or INVERTING.match(cell):
                inversions += bool(INVERTING.match(cell))
                net = self.net(source[1], "A")
                continue
            return source, inversions

    def clock_root(self, net):
        """The port at the root of a clock net, past the tree's buffers and clock gates"""
        while True:
            source, _ = self.through_buffers(net)
            if source[0] == "cell" and self.cell(source[1]).startswith("ICG"):
                net = self.net(source[1], "CLK")
                continue
            return source

    def cone(self, net, stop):
        """Every instance pin in the fan-in of a net that stop() accepts, with the ports reached"""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.source(net)
            if source[0] != "cell":
                if source[0] == "port":
                    found.add(source)
                continue
            label = source[1]
            cell = self.cell(label)
            if stop(cell):
                found.add(source)
                continue
            for pin, nets in self.module.instances[label][1].items():
                if self.pins[cell][pin] == "input":
                    pending += [bit for bit in nets if not bit.startswith("1'b")]
        return found


KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LEVELS = ("llc_bank", "llc_ctrl", "llc_slice")


def kit_models(work):
    """The kit's cell models in every flavor, less the clock gate, whose model comes with the
    bench's macro models"""
    from scan_shift import cell_models
    path, _ = cell_models(work)
    text = re.sub(r"^module ICGx1_ASAP7_75t_\w+ .*?^endmodule\n?", "", path.read_text(), flags=re.S | re.M)
    path.write_text(text)
    return path


def bench_models(project):
    """The macro and clock gate models that the bench's file list names"""
    listing = project / "tb" / "llc_tb.f"
    if not listing.exists():
        raise CheckError(f"no {listing}")
    models = [project / line.strip() for line in listing.read_text().splitlines()
              if line.strip().startswith("tb/models/")]
    missing = [str(path) for path in models if not path.exists()]
    if not models or missing:
        raise CheckError(f"no macro models in {listing} {' '.join(missing)}")
    return models


def routed_tracers(netlists, cells, models):
    """A tracer of every level, with the partitions' own ports as their pins at the top"""
    pins = directions(cells)
    for model in models:
        pins.update(directions(model))
    modules = {}
    for level in LEVELS:
        path = Path(netlists[level])
        if not path.exists():
            raise CheckError(f"no routed netlist {path}")
        modules.update(read_modules(path))
    missing = [level for level in LEVELS if level not in modules]
    if missing:
        raise CheckError(f"no module {', '.join(missing)} in the netlists")
    for level in LEVELS:
        pins[level] = modules[level].ports
    return {level: Tracer(modules[level], pins) for level in LEVELS}
