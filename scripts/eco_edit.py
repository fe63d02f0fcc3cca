#!/usr/bin/env python3
"""Derives a functional ECO on a routed netlist from the resynthesized netlist of the changed RTL."""
import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

MAX_VARIABLES = 20


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            sequential = re.search(r"\n\s*(ff|latch)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ALL", re.sub(r"\b0\b", "0", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ALL"})
    return compile(expression, "<liberty>", "eval"), names


# NETLIST
def read_netlist(path, cells):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        sys.exit(f"eco_edit: {path} has no module")
    inputs = set()
    for declaration in re.finditer(r"^\s*input\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        width = declaration.group(1)
        for name in declaration.group(2).split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in re.findall(r"-?\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in cells:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        assigns[match.group(1)] = match.group(2)
    return inputs, instances, assigns


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs, self.instances, self.assigns = read_netlist(path, cells)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = cells[master]["pins"].get(pin, ("", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        master = self.instances[name][0]
        return self.cells[master]["sequential"]

    def source_key(self, net):
        """Variable name of a net that starts a cone, or None for a combinational net."""
        net = self.assigns.get(net, net)
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        if net in self.inputs:
            return f"port:{net}"
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        name, pin = driver
        master = self.instances[name][0]
        if self.cells[master]["sequential"] or not any(
                function for _, function in self.cells[master]["pins"].values()):
            return f"register:{name}/{pin}"
        return None


# CONES
class Cone:
    """Truth tables of the nets in the fan-in of some register inputs, over the cone's sources."""

    def __init__(self, netlist, registers, data_pin):
        self.netlist = netlist
        self.nets = {}
        self.sources = {}
        self.gates = []
        self.roots = {}
        for register in registers:
            pins = netlist.instances[register][1]
            self.roots[register] = pins[data_pin]
            self.walk(pins[data_pin])

    def walk(self, net):
        stack = [net]
        while stack:
            net = stack.pop()
            net = self.netlist.assigns.get(net, net)
            if net in self.nets:
                continue
            key = self.netlist.source_key(net)
            if key is not None:
                self.nets[net] = ("source", key)
                self.sources[net] = key
                continue
            name, pin = self.netlist.driver[net]
            self.nets[net] = ("gate", name, pin)
            stack.extend(self.netlist.instances[name][1][p] for p in self.input_pins(name))

    def input_pins(self, name):
        master, pins = self.netlist.instances[name]
        return [p for p in pins if self.netlist.cells[master]["pins"].get(p, ("",))[0] == "input"]


class Evaluator:
    def __init__(self, cells, variables):
        self.cells = cells
        self.rows = 1 << len(variables)
        self.all = (1 << self.rows) - 1
        self.columns = {}
        for index, variable in enumerate(variables):
            pattern = 0
            for row in range(self.rows):
                if row >> index & 1:
                    pattern |= 1 << row
            self.columns[variable] = pattern
        self.columns["const:0"] = 0
        self.columns["const:1"] = self.all
        self.compiled = {}

    def gate(self, master, pin, values):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[master]["pins"][pin][1])
        code, names = self.compiled[key]
        scope = {name: values[name] for name in names}
        scope["ALL"] = self.all
        return eval(code, {}, scope) & self.all


def evaluate(netlist, cone, evaluator, overrides=None):
    """Values of every net in the cone; overrides maps (instance, pin) to a value for that input."""
    overrides = overrides or {}
    values = {}

    def value(net):
        net = netlist.assigns.get(net, net)
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            kind = cone.nets[current]
            if kind[0] == "source":
                values[current] = evaluator.columns[kind[1]]
                stack.pop()
                continue
            _, name, pin = kind
            master, pins = netlist.instances[name]
            inputs = {}
            missing = []
            for input_pin in cone.input_pins(name):
                if (name, input_pin) in overrides:
                    inputs[input_pin] = overrides[(name, input_pin)]
                    continue
                source = netlist.assigns.get(pins[input_pin], pins[input_pin])
                if source in values:
                    inputs[input_pin] = values[source]
                else:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                continue
            values[current] = evaluator.gate(master, pin, inputs)
            stack.pop()
        return values[net]

    return {register: value(root) for register, root in cone.roots.items()}, values


def fanout_gates(netlist, cone, start):
    """Combinational gates of the cone downstream of start's output, and the registers they reach."""
    gates, registers = set(), set()
    stack = [start]
    while stack:
        name = stack.pop()
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if netlist.cells[master]["pins"].get(pin, ("",))[0] != "output":
                continue
            for load, load_pin in netlist.loads.get(net, []):
                if netlist.is_register(load):
                    registers.add((load, load_pin))
                elif load not in gates:
                    gates.add(load)
                    stack.append(load)
    return gates, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="netlist of the released final database")
    parser.add_argument("--target", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--registers", required=True, help="name prefix of the changed registers")
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--masters", required=True,
                        help="comma-separated masters that a new cell may take, smallest first")
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    libraries = sorted(p for p in args.lib_dir.glob("asap7sc7p5t_*_SS_nldm_*.lib*")
                       if "FAKE" not in p.name and "SRAM" not in p.name)
    if not libraries:
        sys.exit(f"eco_edit: no Liberty files in {args.lib_dir}")
    cells = read_liberty(libraries)
    released = Netlist(args.released, cells)
    target = Netlist(args.target, cells)
    report = []

    # CHANGED REGISTERS
    registers = sorted(name for name in released.instances
                       if name.startswith(args.registers) and released.is_register(name))
    missing = [name for name in registers if name not in target.instances]
    if not registers or missing:
        sys.exit(f"eco_edit: registers {args.registers}* not found in both netlists ({missing or 'none'})")
    report.append(f"registers {' '.join(registers)}")

    released_cone = Cone(released, registers, "D")
    target_cone = Cone(target, registers, "D")
    variables = sorted(set(released_cone.sources.values()) | set(target_cone.sources.values()))
    variables = [v for v in variables if not v.startswith("const:")]
    if len(variables) > MAX_VARIABLES:
        sys.exit(f"eco_edit: {len(variables)} cone inputs, more than {MAX_VARIABLES}")
    undriven = [v for v in variables if v.startswith("undriven:")]
    if undriven:
        sys.exit(f"eco_edit: undriven nets in the cones: {undriven}")
    report.append(f"cone inputs {len(variables)}: {' '.join(variables)}")
    evaluator = Evaluator(cells, variables)

    before, released_values = evaluate(released, released_cone, evaluator)
    wanted, _ = evaluate(target, target_cone, evaluator)
    differing = []
    for register in registers:
        rows = bin(before[register] ^ wanted[register]).count("1")
        report.append(f"next state of {register}: {rows} of {evaluator.rows} cone input rows differ")
        if rows:
            differing.append(register)
    if not differing:
        sys.exit("eco_edit: the two netlists agree on every changed register")

    # CANDIDATES
    # Gates whose output reaches no register but the changed ones may be reconnected, with any net
    # of the cones as the new input. A gate whose output also feeds other logic is left alone.
    candidates = []
    for net, kind in released_cone.nets.items():
        if kind[0] != "gate":
            continue
        name = kind[1]
        gates, reached = fanout_gates(released, released_cone, name)
        if all(register in registers and pin == "D" for register, pin in reached) and reached:
            candidates.append((name, gates))
    candidates.sort()
    nets = sorted(released_values)
    report.append(f"gates that feed the changed registers alone: {len(candidates)}")
    report.append(f"nets of the cones offered as inputs: {len(nets)}")

    def solves(overrides):
        after, _ = evaluate(released, released_cone, evaluator, overrides)
        return all(after[register] == wanted[register] for register in registers)

    # METAL ONLY
    tried = 0
    solutions = []
    for name, gates in candidates:
        downstream = {released.instances[g][1][p] for g in gates | {name}
                      for p, (direction, _) in [(p, cells[released.instances[g][0]]["pins"].get(p, ("", None)))
                                                for p in released.instances[g][1]]
                      if direction == "output"}
        offered = [net for net in nets if net not in downstream]
        pins = released_cone.input_pins(name)
        current = released.instances[name][1]
        for count in (1, 2):
            for chosen in itertools.combinations(pins, count):
                for choice in itertools.product(offered, repeat=count):
                    if any(current[pin] == net for pin, net in zip(chosen, choice)):
                        continue
                    tried += 1
                    overrides = {(name, pin): released_values[net] for pin, net in zip(chosen, choice)}
                    if solves(overrides):
                        solutions.append((name, list(zip(chosen, choice))))
    report.append(f"metal-only: {tried} reconnections of one or two pins of one gate tried, "
                  f"{len(solutions)} give the new function")

    lines = []
    if solutions:
        name, changes = solutions[0]
        for pin, net in changes:
            lines.append(f"connect\t{name}\t{pin}\t{net}")
            report.append(f"edit: {name}/{pin} from {released.instances[name][1][pin]} to {net}")
    else:
        # ONE NEW CELL
        # Its inputs come from the cones' nets and its output takes over one input pin of a
        # candidate gate. Masters are tried in the given order, so the first found is the smallest.
        masters = args.masters.split(",")
        found = None
        tried = 0
        for master in masters:
            if master not in cells:
                sys.exit(f"eco_edit: no Liberty cell {master}")
            inputs = [p for p, (d, _) in cells[master]["pins"].items() if d == "input"]
            outputs = [p for p, (d, f) in cells[master]["pins"].items() if d == "output" and f]
            if len(outputs) != 1:
                sys.exit(f"eco_edit: {master} has {len(outputs)} outputs")
            values = {}
            for choice in itertools.permutations(nets, len(inputs)):
                value = evaluator.gate(master, outputs[0], {p: released_values[n] for p, n in zip(inputs, choice)})
                values.setdefault(value, choice)
            for name, gates in candidates:
                downstream = set()
                for gate in gates | {name}:
                    gate_master, gate_pins = released.instances[gate]
                    downstream |= {net for pin, net in gate_pins.items()
                                   if cells[gate_master]["pins"].get(pin, ("",))[0] == "output"}
                for pin in released_cone.input_pins(name):
                    for value, choice in values.items():
                        if any(net in downstream for net in choice):
                            continue
                        tried += 1
                        if solves({(name, pin): value}):
                            found = (master, inputs, outputs[0], choice, name, pin)
                            break
                    if found:
                        break
                if found:
                    break
            if found:
                break
        report.append(f"one new cell: {tried} placements of a new output tried")
        if not found:
            sys.exit("eco_edit: no edit of one new cell gives the new function\n" + "\n".join(report))
        master, inputs, output, choice, name, pin = found
        cell_name = f"{args.prefix}_cell"
        net_name = f"{args.prefix}_net"
        connections = " ".join(f"{p}={n}" for p, n in zip(inputs, choice))
        lines.append(f"add\t{cell_name}\t{master}\t{connections} {output}={net_name}")
        lines.append(f"connect\t{name}\t{pin}\t{net_name}")
        report.append(f"edit: new {master} {cell_name} ({connections}) drives {name}/{pin}, "
                      f"which was on {released.instances[name][1][pin]}")
        report.append(f"nets changed: {' '.join(sorted(set(choice) | {released.instances[name][1][pin], net_name}))}")

    args.out.write_text("\n".join(lines) + "\n")
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
