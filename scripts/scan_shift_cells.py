"""ASAP7 cell functions from Liberty, and zero-delay simulation models written from them."""

import glob
import gzip
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIB_FLAVOURS = ("LVT", "SLVT", "RVT")


class CheckError(Exception):
    """A check that cannot run or read its input."""


def liberty_files():
    files = []
    for flavour in LIB_FLAVOURS:
        for group in LIB_GROUPS:
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no {group} {flavour} TT Liberty under {LIB_DIR}")
            files.append(found[0])
    return files


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = None
        self.latch = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info.get("direction") == "output"]

    def pin_with(self, attribute):
        for pin, info in self.pins.items():
            if info.get(attribute) == "true":
                return pin
        return None


def read_liberty(path):
    """Cells with their pins, directions, functions and state groups.

    We read line by line and skip the tables, which are most of the text, so
    that the fifteen files of three Vt flavours take about five seconds.
    """
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    header = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    cell = None
    with opener(path, "rt") as file:
        for line in file:
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            match = header.match(line)
            extra = line.count("{")
            if match:
                extra -= 1
                kind, name = match.group(1), match.group(2).strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    cell.pins[name] = {}
                elif kind == "ff" and cell is not None:
                    cell.ff = {"state": [part.strip() for part in name.split(",")]}
                elif kind in ("latch", "statetable") and cell is not None:
                    cell.latch = True
            else:
                match = attribute.match(line)
                if match and stack and cell is not None:
                    key, value = match.group(1), match.group(2).strip()
                    kind, name = stack[-1]
                    if kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif kind == "pin" and len(stack) == 3:
                        cell.pins[name][key] = value
                    elif kind == "ff" and key in ("clocked_on", "next_state", "clear", "preset"):
                        cell.ff[key] = value
            stack.extend([("", "")] * extra)
            for _ in range(line.count("}")):
                if stack and stack.pop()[0] == "cell":
                    cell = None
    return cells


def read_kit_cells():
    cells = {}
    for path in liberty_files():
        cells.update(read_liberty(path))
    if not cells:
        raise CheckError("the kit's Liberty gave no cells")
    return cells


# Liberty Boolean functions
def parse(function):
    """Tree of a Liberty function: inversion, then XOR, then AND (also by juxtaposition), then OR."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if peek() != ")":
                raise CheckError(f"unbalanced function {function}")
            take()
        elif token in ("0", "1"):
            node = ("constant", token == "1")
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("name", token)
        else:
            raise CheckError(f"cannot read function {function}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise CheckError(f"unread tail in function {function}")
    return tree


def evaluate(function, values):
    def value(node):
        kind = node[0]
        if kind == "name":
            if node[1] not in values:
                raise CheckError(f"function {function} names {node[1]}, which has no value")
            return values[node[1]]
        if kind == "constant":
            return node[1]
        if kind == "not":
            return not value(node[1])
        left, right = value(node[1]), value(node[2])
        return {"and": left and right, "or": left or right, "xor": left != right}[kind]

    return value(parse(function))


def verilog(function, names=None):
    """A Liberty function as a Verilog expression, its names mapped by the dictionary."""
    names = names or {}

    def text(node):
        kind = node[0]
        if kind == "name":
            return names.get(node[1], node[1])
        if kind == "constant":
            return "1'b1" if node[1] else "1'b0"
        if kind == "not":
            return f"~{text(node[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({text(node[1])} {operator} {text(node[2])})"

    return text(parse(function))


def single_input_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    if cell.ff or cell.latch or cell.clock_gate:
        return None
    inputs, outputs = cell.inputs(), cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.pins[outputs[0]].get("function")
    if not function:
        return None
    low = evaluate(function, {inputs[0]: False})
    high = evaluate(function, {inputs[0]: True})
    if not low and high:
        return 0
    if low and not high:
        return 1
    return None


def scan_polarity(cell, scan_in="SI", scan_enable="SE"):
    """Inversions from the scan input to the output of a scan flop in shift.

    Returns (output pin, 0 or 1), or None when the cell is no scan flop.
    """
    if not cell.ff or scan_in not in cell.pins or scan_enable not in cell.pins:
        return None
    state, inverse = cell.ff["state"][0], cell.ff["state"][1]
    data = [pin for pin in cell.inputs() if pin not in (scan_in, scan_enable) and pin != cell.pin_with("clock")]
    outputs = cell.outputs()
    if len(outputs) != 1:
        return None
    stored = {}
    for bit in (False, True):
        seen = set()
        for other in (False, True):
            values = {scan_in: bit, scan_enable: True}
            values.update({pin: other for pin in data})
            seen.add(evaluate(cell.ff["next_state"], values))
        if len(seen) != 1:
            return None
        stored[bit] = seen.pop()
    shown = {}
    for bit in (False, True):
        shown[bit] = evaluate(cell.pins[outputs[0]]["function"], {state: stored[bit], inverse: not stored[bit]})
    if shown[False] == shown[True]:
        return None
    return outputs[0], 0 if shown[True] else 1


# Models
def clock_gate_model(cell):
    """A latch that opens while the clock is low, ANDed with the clock.

    Liberty describes the kit's clock gates by a state table, which we do not
    read, so their model is written here.
    """
    clock = cell.pin_with("clock_gate_clock_pin")
    enable = cell.pin_with("clock_gate_enable_pin")
    test = cell.pin_with("clock_gate_test_pin")
    gated = cell.pin_with("clock_gate_out_pin")
    if None in (clock, enable, gated):
        raise CheckError(f"{cell.name}: clock gate pins not found in Liberty")
    opened = f"{enable} | {test}" if test else enable
    ports = ", ".join(pin for pin in (clock, enable, test, gated) if pin)
    inputs = ", ".join(pin for pin in (clock, enable, test) if pin)
    return "\n".join([
        f"module {cell.name} ({ports});",
        f"  input {inputs};",
        f"  output {gated};",
        "  reg enabled;",
        f"  always @* if (!{clock}) enabled = {opened};",
        f"  assign {gated} = {clock} & enabled;",
        "endmodule",
        "",
    ])


def cell_model(cell):
    """Zero-delay model of a combinational cell or an edge-triggered flop from its Liberty functions."""
    if cell.clock_gate:
        return clock_gate_model(cell)
    if cell.latch or (cell.ff and not {"clocked_on", "next_state"} <= set(cell.ff)) or (cell.ff and len(cell.ff) > 3):
        return None
    inputs, outputs = cell.inputs(), cell.outputs()
    if any("function" not in cell.pins[pin] for pin in outputs):
        return None
    lines = [f"module {cell.name} ({', '.join(inputs + outputs)});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    lines.append(f"  output {', '.join(outputs)};")
    names = {}
    if cell.ff:
        state, inverse = cell.ff["state"]
        names = {inverse: f"~{state}"}
        clock = cell.ff["clocked_on"].strip()
        edge = "posedge"
        if clock.startswith("!"):
            edge, clock = "negedge", clock[1:].strip()
        lines.append(f"  reg {state};")
        lines.append(f"  always @({edge} {clock}) {state} <= {verilog(cell.ff['next_state'])};")
    for pin in outputs:
        lines.append(f"  assign {pin} = {verilog(cell.pins[pin]['function'], names)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def write_models(cells, used, path):
    """Models of the kit cells that a netlist uses; a cell we cannot model stops the check."""
    with open(path, "w") as file:
        for name in sorted(used):
            if name not in cells:
                continue
            model = cell_model(cells[name])
            if model is None:
                raise CheckError(f"no simulation model for {name}")
            file.write(model)
