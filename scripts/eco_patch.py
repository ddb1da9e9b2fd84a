#!/usr/bin/env python3
"""Functional ECO patch from the frozen layout's netlist and the patched synthesized netlist.

Synthesis maps the whole level anew after any change, so nets are matched by
function, not by structure: every net of the layout's netlist and of the patched
netlist is simulated over the same random values of the leaves (register,
clock-gate and macro outputs and input ports, which keep their names), and nets
with equal values are taken as equal. A register, clock-gate or macro input whose
values differ, or that reads a new register, is a changed sink. Its new cone is
taken from the patched netlist down to nets whose values the layout has, or to
cells of the layout of the same kind on the same nets. A false match by
simulation is caught by the equivalence check of the patched layout. The result
is a Tcl file of new nets, cells, registers and sink reconnections for the layout
stage, and a report.
"""

import argparse
import os
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []


def parse_netlist(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if stream[position] != value:
            raise SystemExit(f"{path}: expected {value!r}, found {stream[position]!r} at token {position}")
        position += 1

    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(stream[position])
        modules[module.name] = module
        position += 1
        if stream[position] == "(":
            position += 1
            while stream[position] != ")":
                if stream[position] != ",":
                    module.ports.append(stream[position])
                position += 1
            position += 1
        expect(";")
        while stream[position] != "endmodule":
            keyword = stream[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                low = high = None
                if stream[position] == "[":
                    high = int(stream[position + 1])
                    low = int(stream[position + 3])
                    position += 5
                names = []
                while stream[position] != ";":
                    if stream[position] != ",":
                        names.append(stream[position])
                    position += 1
                position += 1
                for name in names:
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if high is not None:
                        module.width[name] = (high, low)
                continue
            master = keyword
            name = stream[position + 1]
            position += 2
            expect("(")
            connections = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = stream[position]
                position += 1
                expect("(")
                depth = 1
                expression = []
                while True:
                    token = stream[position]
                    position += 1
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                connections[pin] = expression
            position += 1
            expect(";")
            module.instances.append((master, name, connections))
        position += 1
    return modules


def expand(module, expression):
    """Bits of a connection expression, most significant first."""
    bits = []
    index = 0
    items = [token for token in expression if token not in ("{", "}")]
    while index < len(items):
        token = items[index]
        if token == ",":
            index += 1
            continue
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            for bit in reversed(range(int(size))):
                bits.append(f"1'b{(number >> bit) & 1}")
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == "[":
            if items[index + 3] == ":":
                high, low = int(items[index + 2]), int(items[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append(f"{token}[{items[index + 2]}]")
                index += 4
            continue
        if token in module.width:
            high, low = module.width[token]
            step = -1 if high >= low else 1
            bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(token)
        index += 1
    return bits


def port_bits(module, port):
    if port in module.width:
        high, low = module.width[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


class Flat:
    """A netlist flattened as the layout flattens it: instance names joined by '/',
    each net named after its highest-level name."""

    def __init__(self, modules, top, pins):
        self.parent = {}
        self.cells = {}
        self.top = modules[top]
        self.pins = pins
        self._walk(modules, self.top, "")
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                net = self.find(net)
                connections[pin] = net
                if pins.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.inputs = set()
        self.outputs = {}
        for port in self.top.ports:
            for bit in port_bits(self.top, port):
                net = self.find(bit)
                if self.top.direction[port] == "input":
                    self.inputs.add(net)
                else:
                    self.outputs[bit] = net

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, upper, lower):
        upper, lower = self.find(upper), self.find(lower)
        if upper != lower:
            self.parent[lower] = upper

    def _walk(self, modules, module, prefix):
        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                for pin, expression in connections.items():
                    outer = expand(module, expression)
                    inner = port_bits(child, pin)
                    if len(outer) != len(inner):
                        raise SystemExit(f"{prefix}{name}.{pin}: {len(outer)} bits for {len(inner)}")
                    for upper, lower in zip(outer, inner):
                        if not upper.startswith("1'b"):
                            self.union(prefix + upper, prefix + name + "/" + lower)
                self._walk(modules, child, prefix + name + "/")
                continue
            pins = {}
            for pin, expression in connections.items():
                bits = expand(module, expression)
                if len(bits) == 1:
                    if not bits[0].startswith("1'b"):
                        pins[pin] = prefix + bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        if not bit.startswith("1'b"):
                            pins[f"{pin}[{index}]"] = prefix + bit
            self.cells[prefix + name] = (master, pins)


class Liberty:
    """Pin directions and cell kinds from Liberty files."""

    def __init__(self, paths):
        self.pin_direction = {}
        self.leaf = set()
        self.buffers = set()
        self.function = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    self.pin_direction[(cell, pin)] = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
                    self.leaf.add(cell)
                if cell and re.match(r"\s*(clock_gating_integrated_cell|memory)\s*[:(]", line):
                    self.leaf.add(cell)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    self.function[(cell, pin)] = match.group(1).replace(" ", "")

    def direction(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        direction = self.pin_direction.get((master, pin)) or self.pin_direction.get((master, base))
        if direction is None:
            raise SystemExit(f"no direction for {master}/{pin}")
        return direction

    def is_leaf(self, master):
        return master in self.leaf or master.startswith("RM_")

    def is_buffer(self, master, pin):
        inputs = [p for (cell, p), d in self.pin_direction.items() if cell == master and d == "input"]
        return len(inputs) == 1 and self.function.get((master, pin)) == inputs[0]


def read_places(path):
    """Placed components of a DEF, by name without escapes."""
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise SystemExit(f"{path}: no placed components")
    return places


def kind(master):
    return re.sub(r"_\d+$", "", master)


# (AND terms, inverted): probabilities of a one of 1/2, 1/8, 7/8, 1/32 and 31/32
BIASES = [(1, False), (1, False), (3, False), (3, True), (5, False), (5, True)]

# the constraints' fanout limit, which a new register's clock leaf, reset and scan enable keep
MAXIMUM_FANOUT = 8

# A net that is one, or zero, in fewer patterns than this is matched to nothing, since two
# unrelated rare conditions look alike.
MINIMUM_COUNT = 24


class Simulator:
    """Values of every net over PATTERNS random assignments of the leaves."""

    def __init__(self, flat, liberty, patterns):
        self.flat = flat
        self.liberty = liberty
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.memo = {}
        self.compiled = {}
        self.supports = {}
        self.leaves = {}

    def leaf(self, key):
        # Blocks of patterns with a bias, so that wide AND and OR terms (a counter near its
        # limit, an address decode) also take both values: in the even blocks each leaf draws
        # its own bias, in the odd ones every leaf has the block's bias.
        source = random.Random(key)
        value = 0
        blocks = 2 * len(BIASES)
        block = self.patterns // blocks
        for index in range(blocks):
            if index % 2:
                terms, invert = BIASES[index // 2]
            else:
                terms, invert = BIASES[source.randrange(len(BIASES))]
            bits = (1 << block) - 1
            for _ in range(terms):
                bits &= source.getrandbits(block)
            if invert:
                bits ^= (1 << block) - 1
            value |= bits << (index * block)
        return value

    def support(self, net):
        """Leaves that a net's cone reads, as a bit set over a table shared by both netlists."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.flat.driver.get(current)
            if current in self.flat.inputs or driver is None or self.liberty.is_leaf(self.flat.cells[driver[0]][0]):
                key = f"input {current}" if driver is None else f"leaf {driver[0]} {driver[1]}"
                self.supports[current] = 1 << self.leaves.setdefault(key, len(self.leaves))
                stack.pop()
                continue
            master, connections = self.flat.cells[driver[0]]
            inputs = [n for p, n in connections.items() if self.liberty.direction(master, p) == "input"]
            pending = [n for n in inputs if n not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            bits = 0
            for input_net in inputs:
                bits |= self.supports[input_net]
            self.supports[current] = bits
            stack.pop()
        return self.supports[net]

    def informative(self, value):
        ones = bin(value).count("1")
        return MINIMUM_COUNT <= ones <= self.patterns - MINIMUM_COUNT

    def evaluate(self, master, pin, values):
        code = self.compiled.get((master, pin))
        if code is None:
            function = self.liberty.function[(master, pin)]
            text = function.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", text))
            code = compile(text, f"{master}/{pin}", "eval")
            self.compiled[(master, pin)] = code
        values = dict(values, MASK=self.mask, ZERO=0)
        return eval(code, {}, values) & self.mask

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value, pending = self._value(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def _value(self, net):
        if net in self.flat.inputs:
            return self.leaf(f"input {net}"), []
        driver = self.flat.driver.get(net)
        if driver is None:
            return self.leaf(f"undriven {net}"), []
        name, pin = driver
        master, connections = self.flat.cells[name]
        if self.liberty.is_leaf(master):
            return self.leaf(f"leaf {name} {pin}"), []
        inputs = [(p, n) for p, n in connections.items() if self.liberty.direction(master, p) == "input"]
        pending = [n for _, n in inputs if n not in self.memo]
        if pending:
            return None, pending
        return self.evaluate(master, pin, {p: self.memo[n] for p, n in inputs}), []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True, help="netlist written from the frozen layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the frozen layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--patterns", type=int, default=12288)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    liberty = Liberty(arguments.liberty)
    places = read_places(arguments.def_file)
    patched = Flat(parse_netlist(arguments.patched), arguments.top, liberty)
    layout = Flat(parse_netlist(arguments.layout), arguments.top, liberty)
    frozen = layout

    # Registers keep their RTL names; the suffix that synthesis adds tells only whether it found
    # an enable, so a patched register takes the frozen name that differs from its own only there.
    def base(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    frozen_registers = {base(name): name for name, (master, _) in frozen.cells.items() if liberty.is_leaf(master)}
    renamed = {}
    for name, (master, _) in list(patched.cells.items()):
        if liberty.is_leaf(master) and name not in frozen.cells and base(name) in frozen_registers:
            renamed[name] = frozen_registers[base(name)]
    for old_name, new_name in renamed.items():
        if new_name in patched.cells:
            raise SystemExit(f"{old_name} and {new_name} are both in the patched netlist")
        patched.cells[new_name] = patched.cells.pop(old_name)
    for net, (name, pin) in list(patched.driver.items()):
        if name in renamed:
            patched.driver[net] = (renamed[name], pin)

    frozen_values = Simulator(frozen, liberty, arguments.patterns)
    patched_values = Simulator(patched, liberty, arguments.patterns)
    patched_values.leaves = frozen_values.leaves

    # frozen nets by their values
    known = defaultdict(list)
    for net in list(frozen.driver) + sorted(frozen.inputs):
        known[frozen_values.net(net)].append(net)

    def is_tie(flat, net):
        name, pin = flat.driver[net]
        return liberty.function.get((flat.cells[name][0], pin)) in ("0", "1")

    def layout_net(frozen_net):
        return frozen_net

    # sinks: inputs of registers, clock gates and macros, and the outputs; the scan pins are
    # stitched in layout and compared in functional mode only
    sinks = []
    for name, (master, connections) in sorted(patched.cells.items()):
        if liberty.is_leaf(master):
            for pin, net in sorted(connections.items()):
                if liberty.direction(master, pin) == "input" and pin not in ("SCE", "SCD"):
                    sinks.append((name, pin, net))
    new_leaves = 0
    for name, (master, connections) in patched.cells.items():
        if liberty.is_leaf(master) and name not in frozen.cells:
            for pin, net in connections.items():
                if liberty.direction(master, pin) == "output":
                    new_leaves |= patched_values.support(net)
    changed = []
    added_pins = defaultdict(dict)
    for name, pin, net in sinks:
        if name not in frozen.cells:
            added_pins[name][pin] = net
            continue
        # a cone that reads a new register has changed even where the random values miss it
        old = frozen.cells[name][1].get(pin)
        if (old is None or frozen_values.net(old) != patched_values.net(net)
                or patched_values.support(net) & new_leaves):
            changed.append((name, pin, net))
    clocks = [(name, pin) for name, pin, _ in changed if pin == "CLK"]
    if clocks:
        raise SystemExit("the patch moves register clocks, which the clock tree must keep: "
                         + ", ".join(f"{name}/{pin}" for name, pin in clocks))
    removed = sorted(name for name, (master, _) in frozen.cells.items()
                     if re.match(r"sg13g2_s?dfrbp|sg13g2_s?lgcp|RM_", master) and "$" in name and name not in patched.cells)
    # scan outputs are stitched in layout and tied low in the RTL
    outputs = [(bit, net) for bit, net in sorted(patched.outputs.items())
               if not bit.startswith("scan_out") and frozen_values.net(frozen.outputs[bit]) != patched_values.net(net)]
    if removed or outputs:
        lines = [f"register or macro removed: {name}" for name in removed]
        lines += [f"output changed: {bit}" for bit, _ in outputs]
        raise SystemExit("the patch changes more than register inputs:\n" + "\n".join(lines))

    # A new register takes its clock, reset and scan enable from a register of the layout with the
    # same clock and reset, the one nearest to the registers that read it whose nets for these
    # have room under the fanout limit, and goes into the scan chain just ahead of it.
    registers = []
    register_nets = {}
    shared = defaultdict(int)
    for name, pins in sorted(added_pins.items()):
        master = patched.cells[name][0]
        if not master.startswith("sg13g2_dfrbp"):
            raise SystemExit(f"{name}: a new {master} is not a register with reset that scan can take")
        path = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
        q_net = patched.cells[name][1]["Q"]
        leaf = patched_values.support(q_net)
        readers = [places[sink] for sink, _, net in changed if sink in places and patched_values.support(net) & leaf]
        if not readers:
            raise SystemExit(f"{name}: no changed register reads it")
        target = (sum(x for x, _ in readers) / len(readers), sum(y for _, y in readers) / len(readers))
        clock = patched_values.net(pins["CLK"])
        reset = patched_values.net(pins["RESET_B"])
        siblings = []
        for other, (other_master, connections) in frozen.cells.items():
            if (re.match(r"sg13g2_s?dfrbp", other_master) and other in layout.cells and other in places
                    and frozen_values.net(connections["CLK"]) == clock and frozen_values.net(connections["RESET_B"]) == reset
                    and all(len(layout.loads[connections[pin]]) + shared[connections[pin]] < MAXIMUM_FANOUT
                            for pin in ("CLK", "RESET_B", "SCE"))):
                x, y = places[other]
                siblings.append((abs(x - target[0]) + abs(y - target[1]), other))
        if not siblings:
            raise SystemExit(f"{name}: no register of the layout shares its clock and reset with room on their nets")
        sibling = min(siblings)[1]
        for pin in ("CLK", "RESET_B", "SCE"):
            shared[frozen.cells[sibling][1][pin]] += 1
        local = re.sub(r"[^A-Za-z0-9]+", "_", name.rsplit("/", 1)[-1]).strip("_")
        register_nets[q_net] = f"{path}{arguments.prefix}_net_{local}_Q"
        registers.append((name, sibling, pins))

    # cells of the layout by kind and input nets
    layout_index = {}
    for name, (master, connections) in layout.cells.items():
        if liberty.is_leaf(master) or master.startswith("sg13g2_antenna"):
            continue
        inputs = tuple(sorted((p, n) for p, n in connections.items() if liberty.direction(master, p) == "input"))
        for pin, net in connections.items():
            if liberty.direction(master, pin) == "output":
                layout_index.setdefault((kind(master), pin, inputs), net)

    # new cones, down to nets that the layout has
    new_nets = {}
    new_cells = {}
    reused = {}

    # Of several layout nets with the same values (a net and its buffered copies, say), the one
    # whose driver is nearest to the register that the cone feeds is read.
    def distance(candidate, where):
        if candidate not in frozen.driver or where is None:
            return 0
        place = places.get(frozen.driver[candidate][0])
        if place is None:
            return 0
        return abs(place[0] - where[0]) + abs(place[1] - where[1])

    def resolve(net, where):
        if net in new_nets:
            return new_nets[net]
        if net in reused:
            return reused[net]
        value = patched_values.net(net)
        candidates = known.get(value, []) if patched_values.informative(value) else []
        if net in patched.driver and is_tie(patched, net):
            candidates = [candidate for candidate in known.get(value, []) if candidate in frozen.driver
                          and is_tie(frozen, candidate)]
        for candidate in sorted(candidates, key=lambda candidate: distance(candidate, where)):
            found = layout_net(candidate)
            if found is not None:
                reused[net] = found
                return found
        if net in patched.inputs or net not in patched.driver:
            raise SystemExit(f"no net of the layout carries {net}")
        if net in register_nets:
            return register_nets[net]
        name, out_pin = patched.driver[net]
        master, connections = patched.cells[name]
        if liberty.is_leaf(master):
            raise SystemExit(f"register {name} of the patched netlist has no place in the layout")
        inputs = {pin: resolve(input_net, where) for pin, input_net in sorted(connections.items())
                  if pin != out_pin and liberty.direction(master, pin) == "input"}

        # a cell of the layout of the same kind on the same nets serves as it is
        found = layout_index.get((kind(master), out_pin, tuple(sorted(inputs.items()))))
        if found is not None:
            reused[net] = found
            return found

        local = re.sub(r"[^A-Za-z0-9]+", "_", name.rsplit("/", 1)[-1]).strip("_")
        path = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
        cell_name = f"{path}{arguments.prefix}_{local}"
        net_name = f"{path}{arguments.prefix}_net_{local}_{out_pin}"
        new_nets[net] = net_name
        new_cells[cell_name] = (master, dict(inputs, **{out_pin: net_name}), name)
        return net_name

    reconnect = []
    for name, pin, net in changed:
        target = resolve(net, places.get(name))
        if target != layout.cells[name][1].get(pin):
            reconnect.append((name, pin, target, layout.cells[name][1].get(pin)))
    register_pins = []
    for name, sibling, pins in registers:
        data = {pin: resolve(net, places.get(sibling)) for pin, net in sorted(pins.items()) if pin not in ("CLK", "RESET_B")}
        register_pins.append((name, sibling, data))

    # only new cells that a changed input reaches are kept
    driven_by = {cell_pins[out]: cell_name for cell_name, (master, cell_pins, _) in new_cells.items()
                 for out in cell_pins if liberty.direction(master, out) == "output"}
    needed = set()
    stack = [net for _, _, net, _ in reconnect]
    stack += [net for _, _, data in register_pins for net in data.values()]
    while stack:
        net = stack.pop()
        cell_name = driven_by.get(net)
        if cell_name is None or cell_name in needed:
            continue
        needed.add(cell_name)
        stack.extend(new_cells[cell_name][1].values())
    new_cells = {name: cell for name, cell in new_cells.items() if name in needed}
    new_nets = {key: net for key, net in new_nets.items() if driven_by.get(net) in needed}
    used = {net for _, cell_pins, _ in new_cells.values() for net in cell_pins.values()}
    used.update(net for _, _, net, _ in reconnect)
    used.update(net for _, _, data in register_pins for net in data.values())
    reused = {key: net for key, net in reused.items() if net in used}

    with open(arguments.tcl + ".tmp", "w") as handle:
        handle.write("# generated by scripts/eco_patch.py from the frozen layout's and the patched synthesized netlists\n")
        handle.write("set eco_nets {\n")
        for net in sorted(new_nets.values()):
            handle.write(f"  {{{net}}}\n")
        handle.write("}\nset eco_cells {\n")
        for cell_name, (master, pins, source) in sorted(new_cells.items()):
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{{{{cell_name}}} {master} {{{pairs}}}}}\n")
        handle.write("}\nset eco_registers {\n")
        for name, sibling, data in register_pins:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(data.items()))
            handle.write(f"  {{{{{name}}} {{{sibling}}} {{{register_nets[patched.cells[name][1]['Q']]}}} {{{pairs}}}}}\n")
        handle.write("}\nset eco_reconnect {\n")
        for name, pin, net, old in reconnect:
            handle.write(f"  {{{{{name}}} {pin} {{{net}}} {{{old}}}}}\n")
        handle.write("}\n")
    os.replace(arguments.tcl + ".tmp", arguments.tcl)

    with open(arguments.report + ".tmp", "w") as handle:
        handle.write(f"frozen layout's netlist {arguments.layout}: {len(frozen.cells)} cells\n")
        handle.write(f"patched netlist {arguments.patched}: {len(patched.cells)} cells\n")
        handle.write(f"new registers: {len(register_pins)}\n")
        for name, sibling, data in register_pins:
            handle.write(f"  {name}, clock, reset and scan place from {sibling}\n")
        handle.write(f"changed register inputs: {len(changed)}\n")
        for name, pin, net, old in reconnect:
            handle.write(f"  {name}/{pin}: from {old} to {net}\n")
        handle.write(f"new cells: {len(new_cells)}\n")
        for cell_name, (master, pins, source) in sorted(new_cells.items()):
            handle.write(f"  {cell_name} {master} (patched {source})\n")
        handle.write(f"existing nets that new cells read: {len(set(reused.values()))}\n")
        for net in sorted(set(reused.values())):
            handle.write(f"  {net}\n")
    os.replace(arguments.report + ".tmp", arguments.report)
    print(f"{len(register_pins)} new registers, {len(changed)} register inputs changed, {len(new_cells)} new cells, "
          f"{len(set(reused.values()))} existing nets read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
