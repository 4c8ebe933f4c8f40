import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_cells
import netlist


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.flatten(self.top, "", {})
        self.resolve()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def flatten(self, module, prefix, outer):
        def name(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for port, bit_names in outer.items():
            for inner, outside in zip(netlist.port_bits(module, port), bit_names):
                self.join(name(inner), outside)
        for left, right in module.assigns:
            for a, b in zip(netlist.bits(module, left), netlist.bits(module, right)):
                self.join(name(a), name(b))
        for cell, instance, connections in module.instances:
            path = prefix + instance
            connected = {pin: [name(bit) for bit in netlist.bits(module, expression)]
                         for pin, expression in connections.items() if expression is not None}
            if cell in self.modules:
                self.flatten(self.modules[cell], path + "/", connected)
            else:
                self.leaves.append((path, cell, {pin: nets[0] for pin, nets in connected.items()}))

    def resolve(self):
        self.loads = {}
        self.drivers = {}
        for leaf in self.leaves:
            path, cell, pins = leaf
            for pin, net in pins.items():
                net = self.find(net)
                direction = self.cells[cell].pins.get(pin) if cell in self.cells else None
                if direction == "input":
                    self.loads.setdefault(net, []).append((leaf, pin))
                elif direction == "output":
                    self.drivers[net] = (leaf, pin)


def single_arc(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell.flops or cell.gating:
        return None
    function = re.sub(r"[\s()]", "", cell.functions.get(outputs[0], ""))
    if function == inputs[0]:
        return inputs[0], outputs[0], 0
    if function == "!" + inputs[0]:
        return inputs[0], outputs[0], 1
    return None


def evaluate(function, values):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: str(values[match.group(1)]), function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return int(bool(eval(expression)))


def scan_flop(cell):
    if len(cell.flops) != 1 or "SI" not in cell.pins or "SE" not in cell.pins:
        return None
    flop = cell.flops[0]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(outputs) != 1:
        raise SystemExit(f"{cell.name}: scan flop with {len(outputs)} outputs")
    values = {pin: 0 for pin in cell.pins}
    values["SE"] = 1
    state = evaluate(flop["next_state"], values)
    output = re.sub(r"[\s()]", "", cell.functions[outputs[0]])
    inverse = output == "!" + flop["states"][0] or output == flop["states"][1]
    return outputs[0], state ^ inverse


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# NETLISTS AND CELLS
modules = netlist.read_modules(args.netlists)
used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
cells = liberty_cells.read_liberty(args.lib, used)
design = Design(modules, cells, args.top)
top = design.top
arcs = {name: single_arc(cell) for name, cell in cells.items()}
flops = {name: scan_flop(cell) for name, cell in cells.items()}
failures = []

top_outputs = {}
for bit in netlist.port_bits(top, "scan_out"):
    top_outputs.setdefault(design.find(bit), []).append(bit)

input_roots = {}
for port in top.ports:
    if top.directions[port] == "input":
        for bit in netlist.port_bits(top, port):
            input_roots[design.find(bit)] = bit


# ROOTS
# A clock or enable pin is traced back through buffers, inverters and clock gates to a top-level input.
root_cache = {}


def root_of(net):
    net = design.find(net)
    trail = []
    while net not in root_cache:
        trail.append(net)
        if net in input_roots:
            root_cache[net] = input_roots[net]
            break
        driver = design.drivers.get(net)
        if driver is None:
            root_cache[net] = "undriven" if not net.startswith("1'b") else net
            break
        (path, cell, pins), pin = driver
        if arcs.get(cell):
            net = design.find(pins[arcs[cell][0]])
        elif cells[cell].gating and pin == cells[cell].gate_pins.get("out"):
            net = design.find(pins[cells[cell].gate_pins["clock"]])
        else:
            root_cache[net] = f"logic ({path})"
            break
    for step in trail:
        root_cache[step] = root_cache[net]
    return root_cache[net]


# CHAINS
# From each scan input the walk goes through buffers and inverters to the one scan input pin or scan output port
# that the net reaches, counting inversions. Functional loads end their branch.
def next_stops(net, parity):
    frontier = [(design.find(net), parity)]
    seen = set()
    stops = []
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in top_outputs.get(net, []):
            stops.append(("port", bit, parity))
        for leaf, pin in design.loads.get(net, []):
            path, cell, pins = leaf
            if arcs.get(cell) and pins.get(arcs[cell][1]):
                frontier.append((design.find(pins[arcs[cell][1]]), parity ^ arcs[cell][2]))
            elif flops.get(cell) and pin == "SI":
                stops.append(("flop", leaf, parity))
    return stops


scan_in_bits = netlist.port_bits(top, "scan_in")
chain_count = len(scan_in_bits)
all_flops = [leaf for leaf in design.leaves if flops.get(leaf[1])]
plain_flops = [leaf[0] for leaf in design.leaves
               if leaf[1] in cells and cells[leaf[1]].flops and not flops.get(leaf[1])]
on_chain = set()
chains = []
for chain in range(chain_count):
    net, parity, members, end = f"scan_in[{chain}]", 0, [], None
    while True:
        stops = next_stops(net, parity)
        if len(stops) != 1:
            where = members[-1][0] if members else f"scan_in[{chain}]"
            names = [stop[1][0] if stop[0] == "flop" else stop[1] for stop in stops[:4]]
            failures.append(f"chain {chain}: {len(stops)} next stops after {where}"
                            + (f" ({', '.join(names)})" if names else ""))
            break
        kind, stop, parity = stops[0]
        if kind == "port":
            end = stop
            break
        if stop[0] in on_chain:
            failures.append(f"chain {chain}: {stop[0]} is on a chain already")
            break
        on_chain.add(stop[0])
        members.append(stop)
        output, inversion = flops[stop[1]]
        parity ^= inversion
        net = stop[2][output]
    if end is None:
        continue
    if end != f"scan_out[{chain}]":
        failures.append(f"chain {chain} ends at {end}")
    clocks = sorted({root_of(leaf[2]["CLK"]) for leaf in members})
    enables = sorted({root_of(leaf[2]["SE"]) for leaf in members})
    if len(clocks) != 1 or clocks[0] not in input_roots.values():
        failures.append(f"chain {chain}: clocked from {', '.join(clocks) or 'nothing'}")
    if len(enables) != 1 or enables[0] not in input_roots.values():
        failures.append(f"chain {chain}: scan enable from {', '.join(enables) or 'nothing'}")
    chains.append({"chain": chain, "length": len(members), "parity": parity, "clock": clocks[0],
                   "enable": enables[0], "members": [leaf[0] for leaf in members],
                   "first": members[0][0] if members else "-",
                   "last": members[-1][0] if members else "-"})

# SYNCHRONIZERS
# A synchronizer's stages follow each other in stage order and never end a chain.
synchronizers = 0
for chain in chains:
    stages = {}
    for position, path in enumerate(chain["members"]):
        match = re.search(r"^(.*sync[^./]*)\.stage\[(\d+)\]", path)
        if match:
            stages.setdefault(match.group(1), []).append((int(match.group(2)), position))
    for prefix, found in stages.items():
        order = [stage for stage, _ in sorted(found, key=lambda item: item[1])]
        positions = sorted(position for _, position in found)
        if order != sorted(order) or positions[-1] - positions[0] != len(positions) - 1:
            failures.append(f"chain {chain['chain']}: stages of {prefix} apart or out of order")
        if positions[-1] == len(chain["members"]) - 1:
            failures.append(f"chain {chain['chain']} ends on synchronizer {prefix}")
    synchronizers += len(stages)

# SPARE FLOPS
# A spare flop of the layout stays off the chains until an ECO uses it. Its data, scan input and scan enable are
# then tied low within its island, and it is listed instead of failing as an orphan.
def tied_low(net):
    driver = design.drivers.get(design.find(net))
    if driver is None:
        return False
    (path, cell, pins), pin = driver
    return re.sub(r"[\s()]", "", cells[cell].functions.get(pin, "")) == "0"


def unused_spare(leaf):
    path, cell, pins = leaf
    return (re.search(r"(^|/)spare_\d+_", path) is not None
            and all(pin in pins and tied_low(pins[pin]) for pin in ("D", "SI", "SE")))


orphans = [leaf for leaf in all_flops if leaf[0] not in on_chain]
spares = [leaf[0] for leaf in orphans if unused_spare(leaf)]
orphans = [leaf[0] for leaf in orphans if not unused_spare(leaf)]
if orphans:
    failures.append(f"{len(orphans)} scan flops on no chain, such as {', '.join(orphans[:3])}")
if plain_flops:
    failures.append(f"{len(plain_flops)} flops without scan, such as {', '.join(plain_flops[:3])}")

# REPORT
with open(os.path.join(args.out, "chains.rpt"), "w") as report:
    report.write(f"{'chain':>5} {'clock':<10} {'length':>6} {'parity':>6}  first / last\n")
    for chain in chains:
        report.write(f"{chain['chain']:>5} {chain['clock']:<10} {chain['length']:>6} {chain['parity']:>6}  "
                     f"{chain['first']} / {chain['last']}\n")
    report.write(f"{len(all_flops)} scan flops, {len(on_chain)} on chains, {len(spares)} unused spares, "
                 f"{synchronizers} synchronizers\n")
    for spare in spares:
        report.write(f"spare {spare}\n")
    for failure in failures:
        report.write(f"FAIL {failure}\n")
print(open(os.path.join(args.out, "chains.rpt")).read(), end="")
if failures:
    sys.exit(1)

# BENCH INCLUDES
clock_names = sorted({chain["clock"] for chain in chains})
enable_names = sorted({chain["enable"] for chain in chains})
if len(enable_names) != 1:
    raise SystemExit(f"scan enables {', '.join(enable_names)}")
with open(os.path.join(args.out, "scan_chains.svh"), "w") as out:
    out.write(f"localparam int CHAINS = {chain_count};\n")
    out.write(f"localparam int CLOCKS = {len(clock_names)};\n")
    for label, key in (("LENGTH", "length"), ("PARITY", "parity")):
        out.write(f"localparam int {label} [CHAINS] = '{{{', '.join(str(chain[key]) for chain in chains)}}};\n")
    out.write(f"localparam int DOMAIN [CHAINS] = "
              f"'{{{', '.join(str(clock_names.index(chain['clock'])) for chain in chains)}}};\n")
    quoted = ", ".join(f'"{name}"' for name in clock_names)
    out.write(f"localparam string CLOCK_NAME [CLOCKS] = '{{{quoted}}};\n")

connections = []
for port in top.ports:
    if port in clock_names:
        connections.append(f".{port}(clock[{clock_names.index(port)}])")
    elif port == enable_names[0]:
        connections.append(f".{port}(scan_en)")
    elif port in ("scan_in", "scan_out"):
        connections.append(f".{port}({port})")
    elif top.directions[port] == "input":
        connections.append(f".{port}('0)")
    else:
        connections.append(f".{port}()")
with open(os.path.join(args.out, "scan_dut.svh"), "w") as out:
    out.write(f"{args.top} dut (\n    " + ",\n    ".join(connections) + "\n);\n")

# SIMULATION SOURCES
# Fill and tap cells have no function and are dropped from the copies that the simulator reads.
liberty_cells.write_sim_sources(args.out, args.netlists, modules, cells, used)
