# Structural netlist reader

import re

DIRECTION = re.compile(r"^\s*(input|output|inout)\b(.*)$")
MODULE = re.compile(r"^\s*module\s+(\w+)")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:[^()]*?))\s*\)", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
TYPES = ("wire", "reg", "logic", "signed")


def net_name(text):
    """Strip the escape and the closing space of an identifier."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def port_bits(text):
    """Name each bit of a port declaration, a bus port bit by bit as name[index]."""
    bits = RANGE.search(text)
    name = net_name(RANGE.sub(" ", text))
    if not bits:
        return [name]
    first, last = int(bits.group(1)), int(bits.group(2))
    step = 1 if last >= first else -1
    return ["%s[%d]" % (name, index) for index in range(first, last + step, step)]


def read_models(paths):
    """Return {module: {pin: (direction, width)}} from Verilog models."""
    models = {}
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    module = match.group(1)
                    models[module] = {}
                    continue
                match = DIRECTION.match(line)
                if not match or module is None:
                    continue
                rest = match.group(2).split("//")[0].strip().rstrip(";,")
                width = 1
                bits = RANGE.search(rest)
                if bits:
                    width = abs(int(bits.group(1)) - int(bits.group(2))) + 1
                    rest = RANGE.sub(" ", rest)
                for name in rest.split(","):
                    words = [word for word in name.split() if word not in TYPES]
                    if words:
                        models[module][words[-1]] = (match.group(1), width)
    return models


class Netlist:
    """One flat module: ports, instances and the pins on each net."""

    def __init__(self, path, models):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.ports = {}
        self.bus_bits = set()
        self.instances = {}
        self.loads = {}
        self.driver = {}
        self.missing = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = DIRECTION.match(statement)
            if match:
                bits = port_bits(match.group(2))
                for bit in bits:
                    self.ports[bit] = match.group(1)
                if RANGE.search(match.group(2)):
                    self.bus_bits.update(bits)
                continue
            if statement.startswith("wire "):
                self.check_wire(statement[5:])
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError("cannot read: " + statement[:80])
            self.add_instance(match.group(1), net_name(match.group(2)), match.group(3), models)

    # Refuse an escaped net that reads like a bit of a bus port, as the two would merge
    def check_wire(self, text):
        name = net_name(text)
        if text.strip().startswith("\\") and name in self.bus_bits:
            raise ValueError("net \\%s shares its name with a port bit" % name)

    def add_instance(self, cell, name, text, models):
        pins = {}
        model = models.get(cell)
        if model is None:
            self.missing.add(cell)
            model = {}
        for pin, net in CONNECTION.findall(text):
            if net.startswith("{"):
                nets = [net_name(bit) for bit in net[1:-1].split(",")]
                width = len(nets)
                for index, bit in enumerate(nets):
                    pins["%s[%d]" % (pin, width - 1 - index)] = (bit, pin)
            elif net:
                pins[pin] = (net_name(net), pin)
        self.instances[name] = (cell, {pin: net for pin, (net, _) in pins.items()})
        for pin, (net, base) in pins.items():
            direction = model.get(base, ("input", 1))[0]
            if direction == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)
