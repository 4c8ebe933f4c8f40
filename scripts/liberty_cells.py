import gzip
import os
import re

GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flops = []
        self.gating = None
        self.gate_pins = {}


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = flop = None
        depth = 0
        pin_depth = flop_depth = -1
        with opener(path, "rt") as liberty:
            for line in liberty:
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = Cell(name) if wanted is None or name in wanted else None
                        if cell:
                            cells[name] = cell
                    elif cell and kind == "pin":
                        pin, pin_depth = name, depth
                    elif cell and kind == "ff":
                        flop = {"states": [state.strip() for state in name.split(",")]}
                        cell.flops.append(flop)
                        flop_depth = depth
                elif cell:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "clock_gating_integrated_cell":
                            cell.gating = value
                        elif pin is not None and depth == pin_depth + 1:
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key in ("function", "state_function"):
                                cell.functions[pin] = value
                            elif key.startswith("clock_gate_") and value == "true":
                                cell.gate_pins[key[len("clock_gate_"):-len("_pin")]] = pin
                        elif flop is not None and depth == flop_depth + 1:
                            flop[key] = value
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if flop is not None and depth <= flop_depth:
                    flop = None
    return cells


def verilog_expression(function):
    if "'" in function or re.search(r"[\w)]\s+[\w(!]", function):
        raise ValueError(f"unsupported Liberty function: {function}")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def model(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # Clock gate: the enable latch is open while the clock is low.
    if cell.gating:
        if cell.gating != "latch_posedge_precontrol":
            raise ValueError(f"{cell.name}: clock gate kind {cell.gating}")
        clock, enable = cell.gate_pins["clock"], cell.gate_pins["enable"]
        test = cell.gate_pins.get("test")
        opened = f"{enable} | {test}" if test else enable
        lines += ["  reg open;", f"  always @(*) if (!{clock}) open = {opened};",
                  f"  assign {cell.gate_pins['out']} = {clock} & open;", "endmodule", ""]
        return "\n".join(lines)

    # Flop: a clock edge from or to an unknown level loads X wherever the next state differs from the state, so
    # that a clock that is unknown during reset does not pass for a real edge.
    for flop in cell.flops:
        state, inverse = flop["states"]
        clocked_on = flop["clocked_on"].strip()
        clock = clocked_on.lstrip("!")
        before, after = ("1'b1", "1'b0") if clocked_on.startswith("!") else ("1'b0", "1'b1")
        if "clear" in flop or "preset" in flop:
            raise ValueError(f"{cell.name}: flops with clear or preset are not modelled")
        lines += [f"  reg {state};", "  reg clock_was;", f"  wire {inverse} = ~{state};",
                  f"  wire next_state = {verilog_expression(flop['next_state'])};",
                  f"  always @({clock}) begin",
                  f"    if (clock_was === {before} && {clock} === {after})",
                  f"      {state} <= next_state;",
                  f"    else if (clock_was !== {after} && {clock} !== {before} && clock_was !== {clock})",
                  f"      {state} <= {state} === next_state ? {state} : 1'bx;",
                  f"    clock_was = {clock};",
                  "  end"]
    for pin in outputs:
        if pin not in cell.functions:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(cell.functions[pin])};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def write_models(cells, names, path):
    missing = sorted(name for name in names if name not in cells and not PHYSICAL.match(name))
    with open(path, "w") as out:
        for name in sorted(names):
            if name in cells:
                out.write(model(cells[name]))
    return missing


def write_sim_sources(out_dir, netlists, modules, cells, used):
    import netlist

    missing = write_models(cells, used, os.path.join(out_dir, "cells.v"))
    sources = [os.path.join(out_dir, "cells.v")]
    for path in netlists:
        level = os.path.basename(os.path.dirname(os.path.abspath(path)))
        copy = os.path.join(out_dir, f"{level}_{os.path.basename(path)}")
        with open(path) as source, open(copy, "w") as out:
            out.write(netlist.strip_physical(source.read()))
        sources.append(copy)
    with open(os.path.join(out_dir, "netlist.f"), "w") as out:
        out.write("".join(f"{os.path.abspath(source)}\n" for source in sources))
    return [name for name in missing if name not in modules]


# Models of the cells that the netlists and the named extra cells use, and copies of the netlists without fill
# and taps, listed for the simulator.
if __name__ == "__main__":
    import argparse
    import netlist

    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--cell", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    modules = netlist.read_modules(args.netlists)
    used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
    used |= set(args.cell)
    cells = read_liberty(args.lib, used)
    macros = write_sim_sources(args.out, args.netlists, modules, cells, used)
    print(f"{len(used) - len(macros)} cell models, macros without one: {', '.join(macros) or 'none'}")
