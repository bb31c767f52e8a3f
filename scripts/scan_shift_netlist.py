"""Reader for the flat gate netlists that OpenROAD's write_verilog gives."""

import re

from scan_shift_cells import CheckError

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        found = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Modules of a netlist file, with every connection split into bits."""
    try:
        with open(path) as file:
            stream = list(tokens(file.read()))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    position = 0
    modules = {}

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(stream):
            raise CheckError(f"{path}: ends inside a statement")
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise CheckError(f"{path}: expected {value or kind} and found {token[1]}")
        position += 1
        return token[1]

    def peek():
        return stream[position][1] if position < len(stream) else None

    def expression(module):
        """Bits of a net expression, most significant first."""
        if peek() == "{":
            take()
            bits = []
            while True:
                bits.extend(expression(module))
                if peek() == ",":
                    take()
                    continue
                take("symbol", "}")
                return bits
        if stream[position][0] == "constant":
            return constant_bits(take())
        name = take("name")
        if peek() == "[":
            take()
            high = int(take("number"))
            if peek() == ":":
                take()
                low = int(take("number"))
                take("symbol", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("symbol", "]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(stream):
        take("name", "module")
        module = Module(take("name"))
        modules[module.name] = module
        take("symbol", "(")
        while peek() != ")":
            module.ports.append(take("name"))
            if peek() == ",":
                take()
        take("symbol", ")")
        take("symbol", ";")
        while peek() != "endmodule":
            keyword = take("name")
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take()
                    high = int(take("number"))
                    take("symbol", ":")
                    low = int(take("number"))
                    take("symbol", "]")
                    span = (high, low)
                while True:
                    name = take("name")
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if peek() == ",":
                        take()
                        continue
                    break
                take("symbol", ";")
            elif keyword == "assign":
                left = expression(module)
                take("symbol", "=")
                right = expression(module)
                take("symbol", ";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                name = take("name")
                take("symbol", "(")
                pins = {}
                while peek() != ")":
                    take("symbol", ".")
                    pin = take("name")
                    take("symbol", "(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take("symbol", ")")
                    if peek() == ",":
                        take()
                take("symbol", ")")
                take("symbol", ";")
                module.instances.append(Instance(keyword, plain(name), pins))
        take("name", "endmodule")
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


class Connectivity:
    """Drivers and loads of every net of one module, assigns merged.

    Each instance pin is given its direction from Liberty, or from the module
    that the instance names.
    """

    def __init__(self, module, directions):
        self.module = module
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            parent[find(left)] = find(right)
        self.net = find
        self.parent = parent

        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for bit in module.port_bits("input"):
            self.drivers.setdefault(find(bit), []).append(("port", bit))
        for bit in module.port_bits("output"):
            self.loads.setdefault(find(bit), []).append(("port", bit))
        for left, right in module.assigns:
            if right.startswith("1'b"):
                self.drivers.setdefault(find(left), []).append(("constant", right))
        for instance in module.instances:
            pin_directions = directions(instance.cell)
            if pin_directions is None:
                raise CheckError(f"{module.name}: no model for cell {instance.cell} of {instance.name}")
            for pin, bits in instance.pins.items():
                if pin not in pin_directions:
                    raise CheckError(f"{instance.name}: cell {instance.cell} has no pin {pin}")
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    node = find(bit)
                    self.pin_net[(instance.name, pin_bit)] = node
                    if pin_directions[pin] == "output":
                        self.drivers.setdefault(node, []).append((instance, pin_bit))
                    else:
                        self.loads.setdefault(node, []).append((instance, pin_bit))

    def driver(self, node):
        found = self.drivers.get(node, [])
        if len(found) > 1:
            names = ", ".join(describe(item) for item in found)
            raise CheckError(f"net {plain(node)} has {len(found)} drivers: {names}")
        return found[0] if found else None

    def names(self, node):
        """Every name that assigns give one net."""
        return sorted(plain(bit) for bit in self.parent if self.net(bit) == node)

    def several_drivers(self):
        return {node: found for node, found in self.drivers.items() if len(found) > 1}


def describe(item):
    owner, pin = item
    if owner in ("port", "constant"):
        return f"{owner} {pin}"
    return f"{owner.name}/{pin}"
