"""Functional ECO patch: the registers that a resynthesized top changes, and the gates that feed them.

Both netlists are flat gate-level tops whose registers have the same names, up to the suffix that names their
mapping. Every input of a register, clock gate or macro is compared between them by random simulation over the
same values of registers, ports and macro outputs, and ABC proves the inputs that simulation finds equal. The
patch adds the new registers and clock gates, and copies the fan-in of every new or changed input from the new
netlist. A copy stops at a net of the released netlist that simulation finds equal, and ABC proves each such
reuse too.
"""

import argparse
import json
import random
import re
import subprocess
import sys

from liberty_cells import read_liberty
from netlist import bits, read_modules

MAPPING_SUFFIX = re.compile(r"\$_\w+_$")
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)")
LEF_DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)")
PATTERNS = 4096
COUNTEREXAMPLES = []
WIDTH_MASK = (1 << PATTERNS) - 1


def register_name(name):
    """A register's name without the mapping suffix, which synthesis may choose differently for the same RTL."""
    return MAPPING_SUFFIX.sub("", name)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                found = LEF_MACRO.match(line)
                if found:
                    macro = found.group(1)
                    directions.setdefault(macro, {})
                    continue
                found = LEF_PIN.match(line)
                if found and macro:
                    pin = found.group(1)
                    continue
                found = LEF_DIRECTION.match(line)
                if found and macro and pin:
                    directions[macro][pin] = found.group(1).lower()
    return directions


def compile_function(function):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", function)
    expression = re.sub(r"\b1\b", "WIDTH_MASK", expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(f"lambda v: ({expression}) & WIDTH_MASK")


class Library:
    def __init__(self, liberty, lef):
        self.cells = read_liberty(liberty)
        self.macros = read_lef_directions(lef)
        self.compiled = {}

    def direction(self, cell, pin):
        if cell in self.cells:
            return self.cells[cell].pins.get(pin, "input")
        direction = self.macros.get(cell, {}).get(pin)
        if direction is None:
            raise SystemExit(f"eco_cones: no direction for {cell}.{pin}")
        return direction

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.cells[cell].functions.get(pin)
            if not text:
                raise SystemExit(f"eco_cones: {cell}.{pin} has no function")
            self.compiled[key] = (text, compile_function(text))
        return self.compiled[key]


class Netlist:
    def __init__(self, path, top, library):
        module = read_modules([path])[top]
        self.library = library
        self.ports = {}
        for port in module.ports:
            for bit in bits(module, ("net", port)):
                self.ports[bit] = module.directions[port]
        self.instances = {}
        self.driver = {}
        for cell, name, connections in module.instances:
            pins = {}
            for pin, expression in connections.items():
                if expression is None:
                    continue
                net = bits(module, expression)
                if len(net) == 1 and (cell in library.cells or pin in library.macros.get(cell, {})):
                    pins[pin] = net[0]
                else:
                    for index, bit in enumerate(net):
                        pins[f"{pin}[{len(net) - 1 - index}]"] = bit
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if library.direction(cell, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.by_register = {register_name(name): name for name in self.instances}
        self.values = {}

    def kind(self, name):
        cell = self.library.cells.get(self.instances[name][0])
        if cell is None:
            return "macro"
        if cell.flops or cell.gating:
            return "sequential"
        return "gate"

    def leaf(self, net):
        if net.startswith("1'b"):
            return "C" + net[3:]
        if self.ports.get(net) == "input":
            return "P:" + net
        if net not in self.driver:
            return "U:" + net
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == "sequential":
            return f"S:{register_name(name)}:{pin}"
        if kind == "macro":
            return f"M:{name}:{pin}"
        return None

    def gate_inputs(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.library.direction(cell, pin) != "output"}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = self.gate_inputs(name)
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            _, function = self.library.function(self.instances[name][0], pin)
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]

    def cone(self, nets):
        gates, leaves, seen = [], set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add((leaf, net))
                continue
            name, pin = self.driver[net]
            gates.append((name, pin, net))
            stack.extend(self.gate_inputs(name).values())
        return gates, leaves


def leaf_value(leaf):
    if leaf in ("C0", "C1"):
        return WIDTH_MASK if leaf == "C1" else 0
    value = random.Random(leaf).getrandbits(PATTERNS)
    for index, pattern in enumerate(COUNTEREXAMPLES):
        value |= pattern.get(leaf, 0) << (PATTERNS + index)
    return value


def add_counterexample(pattern, netlists):
    global WIDTH_MASK
    COUNTEREXAMPLES.append(pattern)
    WIDTH_MASK = (1 << (PATTERNS + len(COUNTEREXAMPLES))) - 1
    for netlist in netlists:
        netlist.values.clear()


def useful(value):
    ones = bin(value & ((1 << PATTERNS) - 1)).count("1")
    return 64 <= ones <= PATTERNS - 64


# PROOF
def write_blif(path, netlist, points, inputs):
    names = {}

    def blif_name(net):
        leaf = netlist.leaf(net)
        key = ("leaf", leaf) if leaf is not None and not leaf.startswith("C") else ("net", net)
        if key[0] == "leaf":
            return inputs[leaf]
        if key not in names:
            names[key] = f"n{len(names)}"
        return names[key]

    gates, _ = netlist.cone([net for net, _ in points])
    with open(path, "w") as out:
        out.write(".model cones\n")
        out.write(".inputs " + " ".join(sorted(inputs.values())) + "\n")
        out.write(".outputs " + " ".join(point for _, point in points) + "\n")
        for name, pin, net in gates:
            cell = netlist.instances[name][0]
            text, _ = netlist.library.function(cell, pin)
            input_pins = sorted(netlist.gate_inputs(name))
            out.write(".names " + " ".join(blif_name(netlist.gate_inputs(name)[p]) for p in input_pins) +
                      f" {blif_name(net)}\n")
            for row in range(1 << len(input_pins)):
                values = {p: (row >> i) & 1 for i, p in enumerate(input_pins)}
                if truth(text, values):
                    out.write("".join(str(values[p]) for p in input_pins) + " 1\n")
        for net, point in points:
            leaf = netlist.leaf(net)
            if leaf in ("C0", "C1"):
                out.write(f".names {point}\n" + ("1\n" if leaf == "C1" else ""))
            else:
                out.write(f".names {blif_name(net)} {point}\n1 1\n")
        out.write(".end\n")


def truth(text, values):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: str(values[match.group(1)]), text)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(expression))


def prove(old, new, pairs, folder, tag):
    """ABC's cec on the pairs (released net, new net): None when all are equal, else a counterexample."""
    leaves = set()
    for netlist, index in ((old, 0), (new, 1)):
        _, found = netlist.cone([pair[index] for pair in pairs])
        leaves |= {leaf for leaf, _ in found if not leaf.startswith("C")}
    inputs = {leaf: f"i{number}" for number, leaf in enumerate(sorted(leaves))}
    points = [f"p{number}" for number in range(len(pairs))]
    released, patched = f"{folder}/{tag}_released.blif", f"{folder}/{tag}_patched.blif"
    write_blif(released, old, [(pair[0], point) for pair, point in zip(pairs, points)], inputs)
    write_blif(patched, new, [(pair[1], point) for pair, point in zip(pairs, points)], inputs)
    result = subprocess.run(["yosys-abc", "-c", f"cec -T 1200 {released} {patched}"], capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(f"{folder}/{tag}_cec.log", "w") as log:
        log.write(output)
    if re.search(r"^Networks are equivalent", output, re.M):
        return None
    found = re.search(r"^INPUT: (.*)$", output, re.M)
    if result.returncode != 0 or "NOT EQUIVALENT" not in output or not found:
        raise SystemExit(f"eco_cones: no verdict from ABC's cec, see {folder}/{tag}_cec.log")
    names = {name: leaf for leaf, name in inputs.items()}
    return {names[name]: int(bit) for name, bit in re.findall(r"\b(i\d+) = 1'h([01])", found.group(1))}


# PATCH
class Patch:
    def __init__(self, old, new, prefix):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.old_by_value = {}
        for net, (name, _) in sorted(old.driver.items()):
            if old.kind(name) == "gate":
                value = old.value(net)
                if useful(value):
                    self.old_by_value.setdefault(value, net)
        self.cells = []
        self.connections = []
        self.rewires = []
        self.reused = {}
        self.copied = {}

    def reference(self, net):
        if net.startswith("1'b"):
            return ["const", net[3:]]
        if self.new.ports.get(net) == "input":
            return ["port", net]
        if net not in self.new.driver:
            raise SystemExit(f"eco_cones: {net} is undriven in the new netlist")
        name, pin = self.new.driver[net]
        kind = self.new.kind(name)
        if kind == "macro":
            return ["macro", name, pin]
        if kind == "sequential":
            released = self.old.by_register.get(register_name(name))
            if released:
                return ["register", released, pin]
            return ["net", self.prefix + net]
        value = self.new.value(net)
        if value in self.old_by_value:
            self.reused[net] = self.old_by_value[value]
            return ["old", self.old_by_value[value]]
        if net not in self.copied:
            self.copied[net] = self.prefix + name
            self.add_instance(name, self.prefix + name)
        return ["net", self.prefix + net]

    def add_instance(self, name, new_name):
        cell, pins = self.new.instances[name]
        self.cells.append([new_name, cell])
        for pin, net in sorted(pins.items()):
            if self.new.library.direction(cell, pin) == "output":
                self.connections.append([new_name, pin, "net", self.prefix + net])
            else:
                self.connections.append([new_name, pin] + self.reference(net))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    library = Library(arguments.liberty, arguments.lef)
    old = Netlist(arguments.old, arguments.top, library)
    new = Netlist(arguments.new, arguments.top, library)

    # INPUTS OF REGISTERS, CLOCK GATES AND MACROS
    added, compared = [], []
    for name, (cell, pins) in sorted(new.instances.items()):
        kind = new.kind(name)
        if kind == "gate":
            continue
        released = old.by_register.get(register_name(name))
        if released is None:
            if kind == "macro":
                raise SystemExit(f"eco_cones: new macro {name}")
            added.append(name)
            continue
        old_cell, old_pins = old.instances[released]
        if kind == "macro" and old_cell != cell:
            raise SystemExit(f"eco_cones: {name} is {old_cell} in the released netlist and {cell} here")
        for pin, net in sorted(new.gate_inputs(name).items()):
            if pin not in old_pins:
                raise SystemExit(f"eco_cones: {released}.{pin} is new")
            compared.append((released, pin, old_pins[pin], net))
    removed = sorted(name for name in old.instances
                     if register_name(name) not in new.by_register and old.kind(name) != "gate")
    if removed:
        raise SystemExit(f"eco_cones: registers removed: {' '.join(removed)}")
    for net, direction in sorted(new.ports.items()):
        if direction == "output" and new.value(net) != old.value(net):
            raise SystemExit(f"eco_cones: output {net} changes, which this patch does not handle")

    while True:
        changed = [c for c in compared if old.value(c[2]) != new.value(c[3])]
        equal = [c for c in compared if old.value(c[2]) == new.value(c[3])]
        counterexample = prove(old, new, [(c[2], c[3]) for c in equal], arguments.out, "registers")
        if counterexample is None:
            break
        add_counterexample(counterexample, (old, new))
        if all(old.value(c[2]) == new.value(c[3]) for c in equal):
            raise SystemExit("eco_cones: ABC's counterexample separates no pair")
    for released, pin, _, _ in changed:
        if old.kind(released) == "macro" or pin == "CLK":
            raise SystemExit(f"eco_cones: {released}.{pin} changes, which this patch does not handle")

    # PATCH AND ITS PROOF
    while True:
        patch = Patch(old, new, arguments.prefix)
        for name in added:
            patch.add_instance(name, name)
        for released, pin, _, net in sorted(changed):
            patch.rewires.append([released, pin] + patch.reference(net))
        reused = sorted(patch.reused.items())
        counterexample = prove(old, new, [(old_net, new_net) for new_net, old_net in reused], arguments.out, "reuse")
        if counterexample is None:
            break
        add_counterexample(counterexample, (old, new))
        if all(old.value(old_net) == new.value(new_net) for new_net, old_net in reused):
            raise SystemExit("eco_cones: ABC's counterexample separates no reused net")

    with open(f"{arguments.out}/patch.tcl", "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the released and the patched synthesis.\n")
        for name, rows in (("eco_cells", patch.cells), ("eco_connections", patch.connections),
                           ("eco_rewires", patch.rewires)):
            out.write(f"set {name} {{\n" + "".join(
                "    {" + " ".join("{" + word + "}" for word in row) + "}\n" for row in rows) + "}\n")

    registers = [n for n in added if library.cells[new.instances[n][0]].flops]
    gates = [n for n in added if library.cells[new.instances[n][0]].gating]
    summary = {
        "registers_added": len(registers),
        "clock_gates_added": len(gates),
        "gates_copied": len(patch.copied),
        "cells_added": len(patch.cells),
        "pins_compared": len(compared),
        "pins_changed": len(changed),
        "counterexamples": len(COUNTEREXAMPLES),
        "released_nets_reused": len(set(patch.reused.values())),
        "released_nets_read": len({tuple(row[2:]) for row in patch.connections + patch.rewires
                                   if row[2] != "net" and row[3:] not in (["core_clk"], ["ring_clk"], ["scan_en"])}),
        "new_nets": len({row[3] for row in patch.connections if row[2] == "net"}),
        "changed_pins": sorted(f"{name}/{pin}" for name, pin, _, _ in changed),
        "registers": registers,
        "clock_gates": gates,
    }
    with open(f"{arguments.out}/summary.json", "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")
    for key, value in summary.items():
        if not isinstance(value, list):
            print(f"{key} {value}")
    for pin in summary["changed_pins"]:
        print(f"changed {pin}")


if __name__ == "__main__":
    main()
