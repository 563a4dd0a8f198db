#!/usr/bin/env python3
import random
import re
import sys

ENUMERATE_LIMIT = 16
SAMPLES = 1 << 14
PASSES = 20
TOP = ""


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
class Module:
    def __init__(self, path, library, lane_name=None):
        self.cells = {}
        self.driver = {}
        self.alias = {}
        self.inputs = set()
        self.outputs = set()
        self.lanes = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            match = re.match(r"(input|output)\s+(\[(\d+):0\]\s*)?(\S+)$", statement)
            if match:
                width = int(match.group(3)) + 1 if match.group(2) else 0
                bits = [match.group(4)] if width == 0 else ["%s[%d]" % (match.group(4), k) for k in range(width)]
                (self.inputs if match.group(1) == "input" else self.outputs).update(bits)
                continue
            match = re.match(r"assign\s+(.*?)=(.*)$", statement, re.S)
            if match:
                self.alias[bare(match.group(1))] = bare(match.group(2))
                continue
            match = re.match(r"(sg13g2_\w+|%s)\s+(\\\S+|\S+)\s*\((.*)\)\s*$" % (lane_name or "sg13g2_\\w+"),
                             statement, re.S)
            if not match:
                continue
            kind = match.group(1)
            instance = bare(match.group(2))
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                pins[pin.group(1)] = pin.group(2)
            if kind == lane_name:
                self.lanes[instance] = pins
                continue
            pins = {name: bare(net) for name, net in pins.items()}
            self.cells[instance] = (kind, pins)
            for pin, net in pins.items():
                if kind in library and pin in library[kind]["outputs"]:
                    self.driver[net] = (instance, pin)

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net


# LANE PORTS
# Each lane instance pin is split into bits, so that a top net driven by a lane
# output leads into that lane and a lane input leads back out to the top net.
def join_lanes(top, lane):
    width = {}
    for bit in lane.inputs | lane.outputs:
        name = bit.split("[")[0]
        width[name] = max(width.get(name, 0), int(bit[len(name) + 1:-1]) + 1 if "[" in bit else 0)
    lane_output = {}
    lane_input = {}
    for instance, pins in top.lanes.items():
        for pin, value in pins.items():
            value = value.strip()
            if value.startswith("{"):
                nets = [bare(net) for net in value.strip("{}").split(",")]
                bits = ["%s[%d]" % (pin, len(nets) - 1 - k) for k in range(len(nets))]
            elif width.get(pin, 0) > 0:
                nets = ["%s[%d]" % (bare(value), k) for k in range(width[pin])]
                bits = ["%s[%d]" % (pin, k) for k in range(width[pin])]
            else:
                nets = [bare(value)]
                bits = [pin]
            for net, bit in zip(nets, bits):
                if bit in lane.outputs:
                    lane_output[top.resolve(net)] = (instance, bit)
                else:
                    lane_input[instance, bit] = net
    return lane_output, lane_input


# CONE EVALUATION
# Nets and flops are named by scope and name, the scope being the lane instance
# or empty for the top.
class Cone:
    def __init__(self, scope, net, design, chained, ports):
        self.design = design
        self.chained = chained
        self.ports = ports
        self.order = []
        self.leaves = {}
        self.flops = []
        self.root = self.visit(scope, net, set())

    def visit(self, scope, net, seen):
        top, lane, library, lane_output, lane_input = self.design
        module = top if scope == TOP else lane
        net = module.resolve(net)
        if scope == TOP and net in lane_output and net not in module.driver:
            scope, net = lane_output[net]
            module = lane
            net = module.resolve(net)
        if scope != TOP and net in lane.inputs and net not in module.driver:
            return self.visit(TOP, lane_input.get((scope, net), "unconnected"), seen)
        key = (scope, net)
        if key in seen:
            return key
        seen.add(key)
        if net in ("1'b0", "1'b1") or net not in module.driver:
            self.leaves[key] = None
            return key
        instance, pin = module.driver[net]
        kind, pins = module.cells[instance]
        cell = library[kind]
        if cell["sequential"]:
            flop = (scope, instance)
            if flop in self.chained and pin in ("Q", "Q_N"):
                self.leaves[key] = (flop, pin == "Q_N")
                if flop not in self.flops:
                    self.flops.append(flop)
            else:
                self.leaves[key] = None
            return key
        function = cell["outputs"].get(pin)
        inputs = {}
        for name in re.findall(r"[A-Za-z_]\w*", function or ""):
            inputs[name] = self.visit(scope, pins.get(name, "unconnected"), seen)
        self.order.append((key, function, inputs))
        return key

    def evaluate(self, values, width):
        """values maps a flop to a Rail, width is the number of patterns."""
        full = (1 << width) - 1
        signal = {}
        for key, leaf in self.leaves.items():
            scope, net = key
            port = self.ports.get(net) if scope == TOP else None
            if net == "1'b1" or port == 1:
                signal[key] = Rail(full, 0)
            elif net == "1'b0" or port == 0:
                signal[key] = Rail(0, full)
            elif leaf is None or leaf[0] not in values:
                signal[key] = Rail(0, 0)
            else:
                signal[key] = ~values[leaf[0]] if leaf[1] else values[leaf[0]]
        for key, function, inputs in self.order:
            if function is None:
                signal[key] = Rail(0, 0)
                continue
            scope = {name: signal[source] for name, source in inputs.items()}
            scope["TRUE"] = Rail(full, 0)
            scope["FALSE"] = Rail(0, full)
            signal[key] = eval(python_expression(function), {}, scope)
        return signal[self.root]


def constant(value, width):
    full = (1 << width) - 1
    return Rail(full, 0) if value else Rail(0, full)


def surely(rail, state):
    return rail.one if state else rail.zero


def justify(cone, fixed, generator, state):
    free = [flop for flop in cone.flops if flop not in fixed]
    values = {flop: constant(fixed[flop], 1) for flop in cone.flops if flop in fixed}
    if not free:
        return {} if surely(cone.evaluate(values, 1), state) & 1 else None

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
    found = surely(cone.evaluate(wide, width), state)
    if found == 0:
        return None
    choices = [index for index in range(width) if found >> index & 1]
    pattern = patterns[generator.choice(choices)]
    chosen = {flop: pattern >> bit & 1 for bit, flop in enumerate(free)}

    # flops that the enable does not need are left to the background load
    for flop in free:
        trial = dict(values)
        trial.update({other: constant(value, 1) for other, value in chosen.items() if other != flop})
        if surely(cone.evaluate(trial, 1), state) & 1:
            del chosen[flop]
    return chosen


# GREEDY PASSES
# Each target gate in turn gets values for the chained flops of its enable cone
# that give the enable its wanted state whatever the unknown inputs are, and
# keeps the values of the gates before it. Targets of an earlier group always
# come first. The first pass takes the busiest gates first, the others random
# orders, and the pass that meets the most targets, group by group, is kept.
def search(groups, cones, generator):
    best = None
    for attempt in range(PASSES):
        fixed = {}
        met = []
        score = []
        for targets in groups:
            order = list(targets)
            if attempt > 0:
                generator.shuffle(order)
            count = 0
            for gate, state in order:
                chosen = justify(cones[gate], fixed, generator, state)
                if chosen is None:
                    continue
                fixed.update(chosen)
                met.append((gate, state))
                count += 1
            score.append(count)
        if best is None or score > best[0]:
            best = (score, fixed, met)
    return best[1], best[2]


def gate_name(gate):
    scope, instance = gate
    return instance if scope == TOP else scope + "." + instance


# scan_open_load.py TOP_NETLIST LANE_NETLIST LIBERTY CAPTURE_MAP OUTPUT PORT=VALUE ... [reverse PORT=VALUE ...]
# Ports named on the command line hold that value at the capture, those after
# the word reverse at the reverse capture alone. Every other port and every flop
# off the chains counts as unknown.
def main():
    top_netlist, lane_netlist, liberty, map_file, output = sys.argv[1:6]
    ports = {}
    reverse_ports = {}
    settings = ports
    for setting in sys.argv[6:]:
        if setting == "reverse":
            settings = reverse_ports
            continue
        name, value = setting.split("=")
        settings[name] = int(value)
    reverse_ports = dict(ports, **reverse_ports)
    sys.setrecursionlimit(100000)
    library = read_liberty(liberty)
    lane = Module(lane_netlist, library)
    top = Module(top_netlist, library, "sdd_lane")
    lane_output, lane_input = join_lanes(top, lane)
    if not lane.cells or not lane_output or not lane_input:
        sys.exit("no lane outputs or inputs joined: %d lane instances, %d lane cells" % (len(top.lanes), len(lane.cells)))
    design = (top, lane, library, lane_output, lane_input)

    # chained flops and their gates
    position = {}
    gated = {}
    for line in open(map_file):
        field = line.split()
        scope, instance = field[2][len("dut."):].split("\\", 1)
        flop = (scope.rstrip("."), instance)
        position[flop] = (int(field[0]), int(field[1]))
        if field[4] == "1":
            scope, instance = field[5][len("dut."):].split("\\", 1)
            gate = (scope.rstrip("."), instance)
            gated[gate] = gated.get(gate, 0) + 1

    gates = sorted(gated, key=lambda gate: (-gated[gate], gate))
    cones = {}
    reverse_cones = {}
    for gate in gates:
        kind, pins = (top if gate[0] == TOP else lane).cells[gate[1]]
        cones[gate] = Cone(gate[0], pins.get("GATE", "unconnected"), design, position, ports)
        reverse_cones[gate] = Cone(gate[0], pins.get("GATE", "unconnected"), design, position, reverse_ports)

    # OPEN LOAD
    generator = random.Random(1)
    fixed, opened = search([[(gate, 1) for gate in gates]], cones, generator)
    opened = [gate for gate, state in opened]

    # REVERSE LOAD
    # The fifth load opens the gates that the open load could not, and then
    # closes those that it opened, so that the two captures show every
    # justified gate both ways whatever the random loads did.
    groups = [[(gate, 1) for gate in gates if gate not in opened], [(gate, 0) for gate in gates if gate in opened]]
    reverse_fixed, reversed_gates = search(groups, reverse_cones, generator)

    with open(output, "w") as handle:
        for flop, value in fixed.items():
            chain, place = position[flop]
            handle.write("open_preset[%d][%d] = 1;\nopen_value[%d][%d] = %d;\n" % (chain, place, chain, place, value))
        for number, gate in enumerate(opened):
            handle.write('justified_name[%d] = "%s";\n' % (number, gate_name(gate)))
        handle.write("justified_count = %d;\n" % len(opened))
        for flop, value in reverse_fixed.items():
            chain, place = position[flop]
            handle.write("reverse_preset[%d][%d] = 1;\nreverse_value[%d][%d] = %d;\n"
                         % (chain, place, chain, place, value))
        for number, (gate, state) in enumerate(reversed_gates):
            handle.write('reversed_name[%d] = "%s";\nreversed_state[%d] = %d;\n'
                         % (number, gate_name(gate), number, state))
        handle.write("reversed_count = %d;\n" % len(reversed_gates))
    print("open load: %d of %d clock gates justified open by %d flop values" % (len(opened), len(gates), len(fixed)))
    print("reverse load: %d more justified open, %d of the %d justified closed, by %d flop values"
          % (sum(state for gate, state in reversed_gates), sum(1 - state for gate, state in reversed_gates),
             len(opened), len(reverse_fixed)))
    for gate, state in reversed_gates:
        if state:
            print("reverse load opens %s" % gate_name(gate))
    for gate in opened:
        if (gate, 0) not in reversed_gates:
            print("reverse load leaves %s open or unknown" % gate_name(gate))


if __name__ == "__main__":
    main()
