import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_cells
import netlist

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_")
SHOWN_FAULTS = 4


class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(netlist.bits(module, left), netlist.bits(module, right)):
                self.parent[self.find(b)] = self.find(a)
        self.pins = {}
        for cell, instance, connections in module.instances:
            for pin, expression in connections.items():
                if expression is None:
                    continue
                for position, bit in enumerate(netlist.bits(module, expression)):
                    if not bit.startswith("1'b"):
                        self.pins.setdefault(self.find(bit), []).append((instance, cell, pin, position))
        self.ports = {}
        for port in module.ports:
            for bit in netlist.port_bits(module, port):
                self.ports.setdefault(self.find(bit), []).append((port, bit))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net


class Trace:
    def __init__(self, name):
        self.name = name
        self.flops = 0
        self.gates = 0
        self.buffers = 0
        self.inverters = 0
        self.partitions = []
        self.faults = []

    def loads(self):
        return self.flops + self.gates


def evaluate(function, values):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: str(values[match.group(1)]), function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return int(bool(eval(expression)))


def single_arc(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell.flops or cell.gating:
        return None
    function = re.sub(r"[\s()]", "", cell.functions.get(outputs[0], ""))
    if function == inputs[0]:
        return outputs[0], 0
    if function == "!" + inputs[0]:
        return outputs[0], 1
    return None


# A scan flop's SE must pick SI when high and D when low, whatever the polarity of the stored state.
def selects_scan_input(cell):
    if len(cell.flops) != 1 or not {"D", "SI", "SE"} <= set(cell.pins):
        return False

    def state(select, data, scan):
        return evaluate(cell.flops[0]["next_state"], {"SE": select, "D": data, "SI": scan})

    try:
        scan_mode = all(state(1, data, scan) == state(1, 0, scan) for data in (0, 1) for scan in (0, 1))
        data_mode = all(state(0, data, scan) == state(0, data, 0) for data in (0, 1) for scan in (0, 1))
        return scan_mode and data_mode and state(1, 0, 0) != state(1, 0, 1) and state(0, 0, 0) != state(0, 1, 0)
    except (KeyError, SyntaxError):
        return False


# ROLE OF A PIN ON THE SCAN ENABLE NET
def role(cell_name, pin):
    cell = cells.get(cell_name)
    if cell is None:
        return "unknown", "has no Liberty cell and no netlist"
    direction = cell.pins.get(pin)
    if direction not in ("input", "output"):
        return "unknown", f"has no input or output pin {pin}"
    if direction == "output":
        return "driver", None
    if BUFFER.match(cell_name) or INVERTER.match(cell_name):
        arc = single_arc(cell)
        inverting = 1 if INVERTER.match(cell_name) else 0
        if arc is None or arc[1] != inverting:
            return "unknown", "is named as a buffer or inverter but has another function"
        return ("inverter" if inverting else "buffer"), arc[0]
    if SCAN_FLOP.match(cell_name):
        if not selects_scan_input(cell):
            return "unknown", "is named as a scan flop but SE does not select SI"
        return ("flop" if pin == "SE" else "other"), None
    if CLOCK_GATE.match(cell_name):
        if not cell.gating or "test" not in cell.gate_pins:
            return "unknown", "is named as a clock gate but has no test enable"
        return ("gate" if pin == cell.gate_pins["test"] else "other"), None
    return "other", None


# TRACE
# From one input port bit of a module, through buffers and inverters, counting inversions. A partition instance is
# followed into its own netlist through its scan enable port, and each partition module is traced once.
traces = {}


def trace(module_name, start):
    key = (module_name, start)
    if key in traces:
        return traces[key]
    module = modules[module_name]
    if module_name not in nets:
        nets[module_name] = Nets(module)
    index = nets[module_name]
    result = Trace(module_name)
    frontier = [(index.find(start), 0, None)]
    seen = set()
    while frontier:
        net, parity, source = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port, bit in index.ports.get(net, []):
            if bit != start:
                result.faults.append(f"port {bit} ({module.directions.get(port, 'undeclared')}) is on the net")
        for instance, cell, pin, position in index.pins.get(net, []):
            if (instance, pin) == source:
                continue
            where = f"{instance} ({cell}, {pin})"
            if cell in modules:
                partition = modules[cell]
                if pin != args.port or partition.directions.get(pin) != "input":
                    result.faults.append(f"{where} is not the partition's {args.port} input")
                    continue
                inner = trace(cell, netlist.port_bits(partition, pin)[position])
                if parity:
                    result.faults.append(f"{where} gets {args.port} inverted")
                result.partitions.append((instance, inner))
                continue
            kind, detail = role(cell, pin)
            if kind in ("buffer", "inverter"):
                output = dict(instance_pins[(module_name, instance)]).get(detail)
                if output is None:
                    result.faults.append(f"{where} output {detail} is unconnected")
                    continue
                if kind == "buffer":
                    result.buffers += 1
                else:
                    result.inverters += 1
                frontier.append((index.find(output), parity ^ (kind == "inverter"), (instance, detail)))
            elif kind in ("flop", "gate"):
                if kind == "flop":
                    result.flops += 1
                else:
                    result.gates += 1
                if parity:
                    result.faults.append(f"{where} gets {args.port} inverted")
            elif kind == "driver":
                result.faults.append(f"{where} also drives the net")
            elif kind == "unknown":
                result.faults.append(f"{where} {detail}")
            else:
                result.faults.append(f"{where} is not a scan enable pin")
    if result.loads() == 0 and not result.partitions:
        result.faults.append(f"{args.port} reaches no scan flop or clock gate")
    traces[key] = result
    return result


def summary(label, flops, gates, buffers, inverters, partitions, faults):
    words = [f"{flops + gates} loads", f"{flops} scan flops", f"{gates} clock gates", f"{buffers} buffers",
             f"{inverters} inverters"]
    if partitions:
        words.append(f"{partitions} partition ports")
    line = f"{args.port} {label}: {', '.join(words)}, "
    if not faults:
        return line + "PASS"
    shown = "; ".join(faults[:SHOWN_FAULTS])
    more = f"; {len(faults) - SHOWN_FAULTS} more" if len(faults) > SHOWN_FAULTS else ""
    count = "1 fault" if len(faults) == 1 else f"{len(faults)} faults"
    return line + f"FAIL, {count}: {shown}{more}"


def fail(message):
    print(f"{args.port} {args.top}: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", default="scan_en")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--report")
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()

# NETLISTS AND CELLS
for path in args.netlists + args.lib:
    if not os.path.isfile(path):
        fail(f"no file {path}")
modules = netlist.read_modules(args.netlists)
if args.top not in modules:
    fail(f"no module {args.top} in {', '.join(args.netlists)}")
if modules[args.top].directions.get(args.port) != "input" or args.port in modules[args.top].ranges:
    fail(f"no one-bit input {args.port} on {args.top}")
used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
cells = liberty_cells.read_liberty(args.lib, used)
nets = {}
instance_pins = {}
for name, module in modules.items():
    for cell, instance, connections in module.instances:
        if cell not in modules:
            instance_pins[(name, instance)] = [(pin, netlist.bits(module, expression)[0])
                                               for pin, expression in connections.items() if expression is not None]

top = trace(args.top, args.port)

# REPORT
lines = []
faults = []


def report(path, result):
    for instance, inner in sorted(result.partitions, key=lambda partition: partition[0]):
        report(f"{path}/{instance}", inner)
    own = [f"{path}: {fault}" for fault in result.faults]
    faults.extend(own)
    if path != args.top:
        lines.append(summary(f"{path} ({result.name})", result.flops, result.gates, result.buffers,
                             result.inverters, len(result.partitions), result.faults))


def total(result):
    counts = [result.flops, result.gates, result.buffers, result.inverters, len(result.partitions)]
    for _, inner in result.partitions:
        counts = [a + b for a, b in zip(counts, total(inner))]
    return counts


report(args.top, top)
lines.append(summary(args.top, top.flops, top.gates, top.buffers, top.inverters, len(top.partitions), top.faults))
if top.partitions:
    lines.append(summary(f"{args.top} with partitions", *total(top), faults))
if args.report:
    with open(args.report, "w") as out:
        out.write("".join(f"{line}\n" for line in lines))
        out.write("".join(f"FAIL {fault}\n" for fault in faults))
print("\n".join(lines))
if faults:
    sys.exit(1)
