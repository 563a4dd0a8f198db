#!/usr/bin/env python3
import random
import re
import sys

ENUMERATE_LIMIT = 16
SAMPLES = 1 << 14
PASSES = 20


class Rail:
    """Three-valued signal over many patterns: bit k of one (zero) is set where
    pattern k is surely 1 (0), and neither where it is unknown."""

    def __init__(self, one, zero):
        self.one = one
        self.zero = zero

    def __invert__(self):
        return Rail(self.zero, self.one)

    def __and__(self, other):
        return Rail(self.one & other.one, self.zero | other.zero)

    def __or__(self, other):
        return Rail(self.one | other.one, self.zero & other.zero)

    def __xor__(self, other):
        return Rail((self.one & other.zero) | (self.zero & other.one),
                    (self.one & other.one) | (self.zero & other.zero))


def bare(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


# LIBERTY
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {"outputs": {}, "sequential": False})
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cell["sequential"] = True
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and match.group(1) == "output" and pin is not None:
            cell["outputs"].setdefault(pin, None)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin in cell["outputs"]:
            cell["outputs"][pin] = match.group(1)
    return cells


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b0\b", "FALSE", re.sub(r"\b1\b", "TRUE", text))


# NETLIST
def read_netlist(path, library):
    cells = {}
    driver = {}
    alias = {}
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(.*?)=(.*)$", statement, re.S)
        if match:
            alias[bare(match.group(1))] = bare(match.group(2))
            continue
        match = re.match(r"(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        kind = match.group(1)
        instance = bare(match.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            pins[pin.group(1)] = bare(pin.group(2))
        cells[instance] = (kind, pins)
        for pin, net in pins.items():
            if kind in library and pin in library[kind]["outputs"]:
                driver[net] = (instance, pin)
    return cells, driver, alias


# CONE EVALUATION
class Cone:
    def __init__(self, net, cells, driver, alias, library, chained, ports):
        self.ports = ports
        self.cells = cells
        self.driver = driver
        self.alias = alias
        self.library = library
        self.chained = chained
        self.order = []
        self.leaves = {}
        self.flops = []
        self.root = self.visit(net, set())

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def visit(self, net, seen):
        net = self.resolve(net)
        if net in seen:
            return net
        seen.add(net)
        if net in ("1'b0", "1'b1") or net not in self.driver:
            self.leaves[net] = None
            return net
        instance, pin = self.driver[net]
        kind, pins = self.cells[instance]
        cell = self.library[kind]
        if cell["sequential"]:
            if instance in self.chained and pin in ("Q", "Q_N"):
                self.leaves[net] = (instance, pin == "Q_N")
                if instance not in self.flops:
                    self.flops.append(instance)
            else:
                self.leaves[net] = None
            return net
        function = cell["outputs"].get(pin)
        inputs = {}
        for name in re.findall(r"[A-Za-z_]\w*", function or ""):
            inputs[name] = self.visit(pins.get(name, "unconnected"), seen)
        self.order.append((net, function, inputs))
        return net

    def evaluate(self, values, width):
        """values maps a flop to a Rail, width is the number of patterns."""
        full = (1 << width) - 1
        signal = {}
        for net, leaf in self.leaves.items():
            if net == "1'b1" or self.ports.get(net) == 1:
                signal[net] = Rail(full, 0)
            elif net == "1'b0" or self.ports.get(net) == 0:
                signal[net] = Rail(0, full)
            elif leaf is None or leaf[0] not in values:
                signal[net] = Rail(0, 0)
            else:
                signal[net] = ~values[leaf[0]] if leaf[1] else values[leaf[0]]
        for net, function, inputs in self.order:
            if function is None:
                signal[net] = Rail(0, 0)
                continue
            scope = {name: signal[source] for name, source in inputs.items()}
            scope["TRUE"] = Rail(full, 0)
            scope["FALSE"] = Rail(0, full)
            signal[net] = eval(python_expression(function), {}, scope)
        return signal[self.root]


def constant(value, width):
    full = (1 << width) - 1
    return Rail(full, 0) if value else Rail(0, full)


def justify(cone, fixed, generator):
    free = [flop for flop in cone.flops if flop not in fixed]
    values = {flop: constant(fixed[flop], 1) for flop in cone.flops if flop in fixed}
    if not free:
        return {} if cone.evaluate(values, 1).one & 1 else None

    # every pattern for a small cone, random ones for a large cone
    if len(free) <= ENUMERATE_LIMIT:
        width = 1 << len(free)
        patterns = list(range(width))
    else:
        width = SAMPLES
        patterns = [generator.getrandbits(len(free)) for _ in range(width)]
    full = (1 << width) - 1
    wide = {flop: constant(fixed[flop], width) for flop in values}
    for bit, flop in enumerate(free):
        one = 0
        for index, pattern in enumerate(patterns):
            if pattern >> bit & 1:
                one |= 1 << index
        wide[flop] = Rail(one, full & ~one)
    found = cone.evaluate(wide, width).one
    if found == 0:
        return None
    choices = [index for index in range(width) if found >> index & 1]
    pattern = patterns[generator.choice(choices)]
    chosen = {flop: pattern >> bit & 1 for bit, flop in enumerate(free)}

    # flops that the enable does not need are left to the background load
    for flop in free:
        trial = dict(values)
        trial.update({other: constant(value, 1) for other, value in chosen.items() if other != flop})
        if cone.evaluate(trial, 1).one & 1:
            del chosen[flop]
    return chosen


# scan_open_load.py TOP_NETLIST LIBERTY CAPTURE_MAP OUTPUT [PORT=VALUE ...]
# Ports named on the command line hold that value at the capture. Every other
# port, lane output and flop off the chains counts as unknown.
def main():
    netlist, liberty, map_file, output = sys.argv[1:5]
    ports = {}
    for setting in sys.argv[5:]:
        name, value = setting.split("=")
        ports[name] = int(value)
    library = read_liberty(liberty)
    cells, driver, alias = read_netlist(netlist, library)

    # chained top flops and their gates
    position = {}
    gated = {}
    for line in open(map_file):
        field = line.split()
        if not field[2].startswith("dut.\\"):
            continue
        flop = field[2][len("dut.\\"):]
        position[flop] = (int(field[0]), int(field[1]))
        if field[4] == "1":
            gate = field[5][len("dut.\\"):]
            gated[gate] = gated.get(gate, 0) + 1

    gates = sorted(gated, key=lambda gate: (-gated[gate], gate))
    cones = {}
    for gate in gates:
        kind, pins = cells[gate]
        cones[gate] = Cone(pins.get("GATE", "unconnected"), cells, driver, alias, library, position, ports)

    # GREEDY PASSES
    # Each gate in turn gets values for the chained flops of its enable cone that
    # raise the enable whatever the unknown inputs are, and keeps the values of
    # the gates before it. The first pass takes the busiest gates first, the
    # others random orders, and the pass that opens the most gates is kept.
    generator = random.Random(1)
    best = None
    for attempt in range(PASSES):
        order = list(gates)
        if attempt > 0:
            generator.shuffle(order)
        fixed = {}
        opened = []
        for gate in order:
            chosen = justify(cones[gate], fixed, generator)
            if chosen is None:
                continue
            fixed.update(chosen)
            opened.append(gate)
        if best is None or len(opened) > len(best[1]):
            best = (fixed, opened)
    fixed, opened = best

    with open(output, "w") as handle:
        for flop, value in fixed.items():
            chain, place = position[flop]
            handle.write("open_preset[%d][%d] = 1;\nopen_value[%d][%d] = %d;\n" % (chain, place, chain, place, value))
        for number, gate in enumerate(opened):
            handle.write('justified_name[%d] = "%s";\n' % (number, gate))
        handle.write("justified_count = %d;\n" % len(opened))
    print("%d of the top's %d clock gates justified open by %d flop values" % (len(opened), len(gates), len(fixed)))


if __name__ == "__main__":
    main()
