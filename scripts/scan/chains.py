#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from each scan_out back to its scan_in."""

import argparse
import gzip
import re
import sys
from pathlib import Path

CHAINS = 8


# Liberty

def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


# Some attributes of the kit's Liberty end at the line without a semicolon.
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*);?|(\{)|(\})')


def cell_group(text, start):
    """The cell's pins as {name: (direction, function)} and its ff as (state, inverted state, next_state)."""
    pins = {}
    flop = None
    stack = []
    for match in LIBERTY_TOKEN.finditer(text, start):
        group, arguments, attribute, value, open_brace, close_brace = match.groups()
        if group:
            stack.append((group, arguments.strip().strip('"'), {}))
        elif open_brace:
            stack.append(("", "", {}))
        elif close_brace:
            kind, name, attributes = stack.pop()
            if kind == "pin" and len(stack) == 1:
                pins[name] = (attributes.get("direction"), attributes.get("function"))
            elif kind == "ff" and len(stack) == 1:
                state, inverted = [part.strip() for part in name.split(",")]
                flop = (state, inverted, attributes["next_state"])
            if not stack:
                return pins, flop
        elif attribute and stack:
            stack[-1][2][attribute] = value.strip().strip('"')
    raise ValueError("unterminated cell group")


def read_cells(liberty_files, wanted):
    cells = {}
    for path in liberty_files:
        text = liberty_text(Path(path))
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = cell_group(text, match.start())
    return cells


# Liberty functions: ! and ' are NOT, ^ is XOR, * & and a space are AND, + | are OR.

def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'^*&+|()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = conjunction() or value
        return value

    return disjunction()


def classify(cell):
    """('wire', input, inverting) for a buffer or inverter, ('scan', output, inverting) for a scan flop."""
    pins, flop = cell
    inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
    outputs = {name: function for name, (direction, function) in pins.items() if direction == "output"}
    if flop is None and len(inputs) == 1 and len(outputs) == 1:
        function = next(iter(outputs.values()))
        if function is None:
            return None
        low = evaluate(function, {inputs[0]: 0})
        high = evaluate(function, {inputs[0]: 1})
        if low != high:
            return ("wire", inputs[0], low)
        return None
    if flop is not None and "SI" in pins and "SE" in pins:
        state, inverted, next_state = flop
        captures = set()
        for data in (0, 1):
            for scan_input in (0, 1):
                captured = evaluate(next_state, {"D": data, "SI": scan_input, "SE": 1})
                captures.add(captured != bool(scan_input))
        if len(captures) != 1:
            return None
        capture_inverts = captures.pop()
        for output, function in outputs.items():
            if function in (state, inverted):
                return ("scan", output, capture_inverts != (function == inverted))
    return None


# Verilog netlist as written by OpenROAD: one module per level, scalar cell
# pins, and concatenations on the pins of hard macros.

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = {}


def net_names(tokens, index, widths):
    """The nets of one connection, MSB first, and the index after it."""
    names = []
    token = tokens[index]
    if token == "{":
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            part, index = net_names(tokens, index, widths)
            names.extend(part)
        return names, index + 1
    if token.startswith("\\"):
        return [token[1:]], index + 1
    if tokens[index + 1] == "[":
        high = int(tokens[index + 2])
        if tokens[index + 3] == ":":
            low = int(tokens[index + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)], index + 6
        return [f"{token}[{high}]"], index + 4
    if token in widths:
        high, low = widths[token]
        step = -1 if high >= low else 1
        return [f"{token}[{bit}]" for bit in range(high, low + step, step)], index + 1
    return [token], index + 1


def read_netlist(path, modules):
    text = Path(path).read_text()
    matches = [match for match in VERILOG_TOKEN.finditer(text) if not match.group().startswith(("//", "/*"))]
    tokens = [match.group() for match in matches]
    index = 0
    module = None
    widths = {}
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Module(tokens[index + 1])
            modules[module.name] = module
            widths = {}
            index = tokens.index(";", index) + 1
        elif token == "endmodule":
            module = None
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", index)
            declared = tokens[index + 1:end]
            width = None
            if declared and declared[0] == "[":
                width = (int(declared[1]), int(declared[3]))
                declared = declared[5:]
            for name in declared:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if width:
                    widths[name] = width
                if token != "wire":
                    module.ports[name] = (token, width)
            index = end + 1
        elif token == "assign":
            equals = tokens.index("=", index)
            left, _ = net_names(tokens, index + 1, widths)
            right, _ = net_names(tokens, equals + 1, widths)
            if len(left) != len(right):
                raise ValueError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.update(zip(left, right))
            index = tokens.index(";", index) + 1
        else:
            start = matches[index].start()
            master, name = token, tokens[index + 1].lstrip("\\")
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1].lstrip("\\")
                if tokens[index + 3] == ")":
                    nets, index = [], index + 4
                else:
                    nets, index = net_names(tokens, index + 3, widths)
                    index += 1
                pins[pin] = nets
            module.instances[name] = (master, pins, (start, matches[index + 1].end()))
            index += 2
    return modules


# chains

class ChainError(Exception):
    pass


def port_bits(module, name):
    _, width = module.ports[name]
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.kinds = {name: classify(cell) for name, cell in cells.items()}
        self.cells = cells
        self.drivers = {}
        self.traced = {}

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for instance, (master, pins, _) in module.instances.items():
                if master in self.modules:
                    submodule = self.modules[master]
                    for port, (direction, _) in submodule.ports.items():
                        if direction == "output" and port in pins:
                            for bit, net in zip(port_bits(submodule, port), pins[port]):
                                drivers[net] = (instance, bit)
                elif master in self.cells:
                    for pin, (direction, _) in self.cells[master][0].items():
                        if direction == "output" and pins.get(pin):
                            drivers[pins[pin][0]] = (instance, pin)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def connection(self, module, instance, bit):
        """The net on one bit of an instance pin."""
        master, pins, _ = module.instances[instance]
        if master in self.modules:
            port = bit.split("[")[0]
            return pins[port][port_bits(self.modules[master], port).index(bit)]
        return pins[bit][0]

    def trace(self, module_name, output):
        """From an output port bit back to an input port bit: (input, flops, inverting, own flops)."""
        key = (module_name, output)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        inputs = {bit for port, (direction, _) in module.ports.items() if direction == "input"
                  for bit in port_bits(module, port)}
        drivers = self.driver_map(module)
        net = output
        flops = 0
        inverting = False
        own = []
        visited = set()
        while net not in inputs:
            if net in visited:
                raise ChainError(f"{module_name}: loop at net {net}")
            visited.add(net)
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net not in drivers:
                raise ChainError(f"{module_name}: net {net} has no driving cell")
            instance, pin = drivers[net]
            master = module.instances[instance][0]
            if master in self.modules:
                source, count, inverts, _ = self.trace(master, pin)
                flops += count
                inverting ^= inverts
                net = self.connection(module, instance, source)
                continue
            kind = self.kinds.get(master)
            if kind is None:
                raise ChainError(f"{module_name}: passes through {instance} ({master})")
            role, through, inverts = kind
            inverting ^= inverts
            if role == "wire":
                net = self.connection(module, instance, through)
            elif pin != through:
                raise ChainError(f"{module_name}: reaches {instance} at {pin}, not at {through}")
            else:
                flops += 1
                own.append(instance)
                net = self.connection(module, instance, "SI")
        self.traced[key] = (net, flops, inverting, own[::-1])
        return self.traced[key]


def trace_level(netlists, liberty_files, top):
    modules = {}
    for path in netlists:
        read_netlist(path, modules)
    masters = {master for module in modules.values() for master, _, _ in module.instances.values()}
    cells = read_cells(liberty_files, masters - set(modules))
    tracer = Tracer(modules, cells)
    chains = []
    for chain in range(CHAINS):
        try:
            source, flops, inverting, own = tracer.trace(top, f"scan_out[{chain}]")
            if source != f"scan_in[{chain}]":
                raise ChainError(f"starts at {source}")
            if not flops:
                raise ChainError("holds no flop")
            chains.append((flops, inverting, own, None))
        except ChainError as error:
            chains.append((0, False, [], str(error)))
    return modules, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="chain lengths and inversions for the flush")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    _, chains = trace_level(arguments.netlists, arguments.liberty, arguments.top)
    broken = []
    with open(arguments.out, "w") as out:
        for chain, (flops, inverting, _, error) in enumerate(chains):
            if error:
                print(f"chain {chain}: {error}")
                broken.append(str(chain))
                continue
            print(f"chain {chain}: {flops} flops, {'inverting' if inverting else 'non-inverting'}")
            out.write(f"{chain} {flops} {int(inverting)}\n")
    if broken:
        print(f"SCAN FAIL {arguments.top}: chain {', '.join(broken)} does not run from scan_in to scan_out")
        sys.exit(1)


if __name__ == "__main__":
    main()
