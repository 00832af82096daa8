#!/usr/bin/env python3
"""Cone comparison of a register's next state in two netlists."""

# Finds, for a change in metal only, the nets of the released netlist from
# which the changed next state can be built. Both netlists are simulated from
# their common registers, macro outputs and ports on random words, and the
# changed register's new next state is matched against the old one combined
# with nets of the old cone. The result guides the connection table of the
# change, and the equivalence check proves the table's outcome.

import argparse
import gzip
import re
import sys

import numpy as np

WORDS = 256
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


# Read the Boolean functions of the kit's cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        matches = list(re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text))
        for number, match in enumerate(matches):
            name = match.group(1)
            end = matches[number + 1].start() if number + 1 < len(matches) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


# Turn a Liberty function into a Python expression on arrays
def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % name, "pins['%s']" % name, expression)
    return compile(expression, text, "eval")


# Read a flat structural netlist
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    outputs = set()
    for declaration in re.finditer(r"\boutput\s+(?:\[[^\]]*\]\s*)?([^;]+);", body):
        outputs.update(name.strip() for name in declaration.group(1).split(","))
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue

        # An output port that takes a net by an assign feeds no cell
        assign = re.match(r"assign\s+([^\s\[=]+)(\[\d+\])?\s*=", statement)
        if assign and assign.group(1) in outputs:
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: FAIL, unread statement in {path}: {statement[:80]}")
        cell, name, ports = match.groups()
        connections = {}
        for port in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", ports):
            if port.group(2):
                connections[port.group(1)] = port.group(2).strip()
        instances.append((cell, name.lstrip("\\").strip(), connections))
    return instances


def register_name(instance):
    return re.sub(r"\$_DFF_P_$", "", instance)


class Netlist:
    def __init__(self, path, cells):
        self.drivers = {}
        self.instances = {}
        for cell, name, connections in read_netlist(path):
            pins = cells.get(cell)
            if pins is None and not SEQUENTIAL.match(cell):
                raise SystemExit(f"eco_cones: FAIL, cell {cell} of {name} is in no Liberty file")
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                direction = pins[pin][0] if pins and pin in pins else ("output" if pin in ("Q", "QN") or pin.startswith("rd_out") else "input")
                if direction == "output":
                    self.drivers[net] = (name, pin)
        self.cells = cells

    # Name of a cone leaf: a register, a macro output or a port
    def leaf(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return ("port", net, False)
        name, pin = driver
        cell = self.instances[name][0]
        if SEQUENTIAL.match(cell):
            if cell.startswith(("DFF", "SDF")):
                return ("register", register_name(name), pin == "QN")
            return ("macro", f"{name}/{pin}", False)
        return None

    def d_net(self, register):
        for name, (cell, connections) in self.instances.items():
            if register_name(name) == register and cell.startswith(("DFF", "SDF")):
                return connections["D"]
        raise SystemExit(f"eco_cones: FAIL, no register {register}")

    # Simulate the cone of the nets on the leaf values
    def evaluate(self, nets, leaf_value, values):
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net in ("1'b0", "1'b1"):
                values[net] = np.full(WORDS, 0 if net == "1'b0" else ~np.uint64(0), dtype=np.uint64)
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                values[net] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.drivers[net]
            cell, connections = self.instances[name]
            pins = self.cells[cell]
            inputs = [p for p, (direction, _) in pins.items() if direction == "input" and p in connections]
            missing = [connections[p] for p in inputs if connections[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            function = pins[pin][1]
            if function is None:
                raise SystemExit(f"eco_cones: FAIL, {cell}/{pin} has no function")
            code = compile_function(function, [p for p, (d, _) in pins.items() if d == "input"])
            value = eval(code, {}, {"pins": {p: values[connections[p]] for p in inputs}})
            if not isinstance(value, np.ndarray):
                value = np.full(WORDS, ~np.uint64(0) if value else 0, dtype=np.uint64)
            values[net] = value
            stack.pop()
        return values

    def cone(self, net):
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or net in ("1'b0", "1'b1") or self.leaf(net) is not None:
                continue
            seen.add(net)
            name, _ = self.drivers[net]
            cell, connections = self.instances[name]
            for pin, other in connections.items():
                if self.cells[cell][pin][0] == "input":
                    stack.append(other)
        return seen


# Random leaf values
# Each 32-bit field of a bus gets a random length of leading zeros in each
# word, so that comparisons of magnitudes against thresholds come out both
# ways. The thresholds are 32-bit fields of wider registers.
class Stimulus:
    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.bus_scale = {}
        self.cache = {}

    def value(self, leaf):
        kind, name, inverted = leaf
        key = (kind, name)
        if key not in self.cache:
            match = re.match(r"(.*)\[(\d+)\]$", name)
            bus, index = (match.group(1), int(match.group(2))) if match else (name, 0)
            field = (bus, index // 32)
            if field not in self.bus_scale:
                self.bus_scale[field] = self.random.integers(0, 34, size=(WORDS, 64))
            bits = self.random.integers(0, 2, size=(WORDS, 64)) & (index % 32 < self.bus_scale[field])
            weights = np.left_shift(np.uint64(1), np.arange(64, dtype=np.uint64))
            self.cache[key] = (bits.astype(np.uint64) * weights).sum(axis=1, dtype=np.uint64)
        word = self.cache[key]
        return ~word if inverted else word


def count(words):
    return int(sum(bin(int(w)).count("1") for w in words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="released netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the kit's cells")
    parser.add_argument("--register", action="append", default=[], help="changed register, as NAME")
    parser.add_argument("--same", action="append", default=[], help="register whose next state must not change")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--nets", help="write the nets of the old cones to this file")
    parser.add_argument("--arrivals", help="latest arrival of each net in ps, as lines 'net arrival'")
    parser.add_argument("--forms", type=int, default=3, help="forms printed for each kind")
    arguments = parser.parse_args()
    if not arguments.register and not arguments.same:
        print("eco_cones: FAIL, no --register or --same given")
        return 1

    print("eco_cones: reading Liberty")
    cells = read_liberty(arguments.lib)
    print(f"eco_cones: reading {arguments.old}")
    old = Netlist(arguments.old, cells)
    print(f"eco_cones: reading {arguments.new}")
    new = Netlist(arguments.new, cells)
    stimulus = Stimulus(arguments.seed)
    failed = False
    arrivals = {}
    if arguments.arrivals:
        with open(arguments.arrivals) as file:
            for line in file:
                if line.strip() and not line.startswith("#"):
                    net, value = line.split()
                    arrivals[net] = float(value)
    cone_nets = set()

    # Check the registers that keep their next state
    for register in arguments.same:
        cone_nets.update(old.cone(old.d_net(register)) | {old.d_net(register)})
        old_values = old.evaluate([old.d_net(register)], stimulus.value, {})
        new_values = new.evaluate([new.d_net(register)], stimulus.value, {})
        if np.array_equal(old_values[old.d_net(register)], new_values[new.d_net(register)]):
            print(f"eco_cones: {register}: next state unchanged")
        else:
            print(f"eco_cones: FAIL, {register}: next state changed")
            failed = True

    # Match each changed next state with forms of nets of the old cones
    for register in arguments.register:
        old_d = old.d_net(register)
        new_d = new.d_net(register)
        cone = sorted(old.cone(old_d) | {old_d})
        for other in arguments.same:
            cone = sorted(set(cone) | old.cone(old.d_net(other)))
        cone_nets.update(cone)
        values = old.evaluate(cone, stimulus.value, {})
        target = new.evaluate([new_d], stimulus.value, {})[new_d]
        before = values[old_d]
        added = target & ~before
        if np.array_equal(before, target):
            print(f"eco_cones: FAIL, {register}: the next state did not change")
            failed = True
            continue

        # Depth of each net below the register
        depth = {}
        stack = [(old_d, 0)]
        while stack:
            net, level = stack.pop()
            if net in depth and depth[net] <= level:
                continue
            depth[net] = level
            driver = old.drivers.get(net)
            if driver is None or old.leaf(net) is not None:
                continue
            cell, connections = old.instances[driver[0]]
            for pin, other in connections.items():
                if cells[cell][pin][0] == "input":
                    stack.append((other, level + 1))

        def name(literal):
            return ("~" if literal[1] else "") + literal[0]

        # Rank forms by the latest arrival of their inputs other than the first
        # With no arrivals, rank by inverters, use of the old next state and depth.
        def rank(group):
            if arrivals:
                late = max([arrivals.get(literal[0], 1e9) + 30 * literal[1] for literal in group[1:]] or [0.0])
                return (max(late, arrivals.get(group[0][0], 1e9) + 30 * group[0][1]), late,
                        [literal[0] for literal in group])
            return (sum(literal[1] for literal in group), sum(literal[0] == old_d for literal in group),
                    sum(depth.get(literal[0], 9) for literal in group), [literal[0] for literal in group])

        def describe(group):
            return ", ".join(f"{literal[0]} from {old.instances[old.drivers[literal[0]][0]][0]} "
                             f"{old.drivers[literal[0]][0]}"
                             + (f" at {arrivals[literal[0]]:.1f} ps" if literal[0] in arrivals else "")
                             for literal in group)

        literals = [(net, inverted, ~values[net] if inverted else values[net])
                    for net in cone for inverted in (False, True)]
        zeros = ~target
        print(f"eco_cones: {register}: old next state {old_d}, {count(added)} of {WORDS * 64} words gain a one, "
              f"{len(cone)} nets in the old cones")

        # Find the old next state OR one literal, where the change only adds ones
        singles = []
        if not np.any(before & ~target):
            singles = [literal for literal in literals
                       if not np.any(added & ~literal[2]) and not np.any(literal[2] & ~target)]
        singles.sort(key=lambda literal: rank([literal]))
        for literal in singles[:arguments.forms]:
            print(f"eco_cones: {register}: form OR: new = {old_d} | {name(literal)}, {describe([literal])}")

        # Find one AOI22 or OAI22 with a shared input: new = ~(P & (Q | R))
        shared = [literal for literal in literals if not np.any(zeros & ~literal[2])]
        forms = []
        for first in shared:
            inside = zeros & first[2]
            others = [literal for literal in literals if not np.any(literal[2] & first[2] & target)]
            for index, second in enumerate(others):
                for third in others[index + 1:]:
                    if np.array_equal((second[2] | third[2]) & first[2], inside):
                        forms.append((first, second, third))
        forms.sort(key=rank)
        for first, second, third in forms[:arguments.forms]:
            print(f"eco_cones: {register}: form AOI22: new = ~({name(first)} & ({name(second)} | {name(third)})), "
                  f"{describe((first, second, third))}")

        # Find one NAND2: new = ~(P & X)
        nands = []
        for index, first in enumerate(shared):
            for second in shared[index + 1:]:
                if np.array_equal(first[2] & second[2], zeros):
                    nands.append((first, second))
        nands.sort(key=rank)
        for first, second in nands[:arguments.forms]:
            print(f"eco_cones: {register}: form NAND2: new = ~({name(first)} & {name(second)}), "
                  f"{describe((first, second))}")

        # Find one input of the old next state's driver that, moved to another
        # net of the cone, gives the new next state with no spare cell
        driver_name, driver_pin = old.drivers[old_d]
        driver_cell, driver_connections = old.instances[driver_name]
        driver_pins = cells[driver_cell]
        driver_inputs = [pin for pin, (direction, _) in driver_pins.items()
                         if direction == "input" and pin in driver_connections]
        code = compile_function(driver_pins[driver_pin][1], [pin for pin, (d, _) in driver_pins.items() if d == "input"])
        rewires = []
        for pin in driver_inputs:
            for net in cone:
                if net == driver_connections[pin] or net == old_d:
                    continue
                inputs = {other: values[driver_connections[other]] for other in driver_inputs}
                inputs[pin] = values[net]
                if np.array_equal(eval(code, {}, {"pins": inputs}), target):
                    rewires.append((pin, net))
        rewires.sort(key=lambda rewire: (arrivals.get(rewire[1], 1e9), rewire))
        for pin, net in rewires[:arguments.forms]:
            print(f"eco_cones: {register}: form REWIRE: {driver_cell} {driver_name}/{pin} from "
                  f"{driver_connections[pin]} to {net}, {describe([(net, False, None)])}")
        if not singles and not forms and not nands and not rewires:
            print(f"eco_cones: FAIL, {register}: no form of the old nets gives the change")
            failed = True
    if arguments.nets:
        with open(arguments.nets, "w") as file:
            file.write("".join(f"{net}\n" for net in sorted(cone_nets)))
    if failed:
        print("eco_cones: FAIL")
        return 1
    print("eco_cones: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
