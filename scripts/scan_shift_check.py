#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan

REPOSITORY = Path(__file__).resolve().parent.parent
TOP = "kohala_ob"
CHAINS = 16                       # replaced by the configuration's target in main()
LIBERTY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


# LIBERTY EXPRESSIONS
# Precedence from high to low is NOT, AND (also by juxtaposition), XOR, OR.
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(\S))")


def parse_expression(text):
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", int(constant)))
        elif symbol:
            tokens.append(("symbol", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == ("symbol", "^"):
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while True:
            kind, value = peek()
            if (kind, value) in (("symbol", "*"), ("symbol", "&")):
                take()
            elif not (kind in ("name", "constant") or value in ("(", "!")):
                return node
            node = ("and", node, parse_not())

    def parse_not():
        if peek() == ("symbol", "!"):
            take()
            return ("not", parse_not())
        node = parse_primary()
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = peek()
        if kind == "end":
            raise CheckError(f"can't read the Liberty function '{text}'")
        take()
        if kind == "name":
            return ("name", value)
        if kind == "constant":
            return ("constant", value)
        if value == "(":
            node = parse_or()
            if peek() != ("symbol", ")"):
                raise CheckError(f"unbalanced parenthesis in '{text}'")
            take()
            return node
        raise CheckError(f"can't read the Liberty function '{text}'")

    node = parse_or()
    if position != len(tokens):
        raise CheckError(f"can't read the Liberty function '{text}'")
    return node


def expression_names(node):
    if node[0] == "name":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(expression_names(child) for child in node[1:]))


def expression_verilog(node):
    kind = node[0]
    if kind == "name":
        return node[1]
    if kind == "constant":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{expression_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression_verilog(node[1])} {operator} {expression_verilog(node[2])})"


def expression_value(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return 1 - expression_value(node[1], values)
    left = expression_value(node[1], values)
    right = expression_value(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# LIBERTY CELLS
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();:,"]+|[{}();:,]')


def parse_liberty_group(tokens, start):
    statements = []
    index = start
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            # The semicolon after a simple attribute is optional.
            statements.append(("attribute", name, tokens[index + 1].strip('"'), None))
            index += 2
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif tokens[index] == "(":
            end = tokens.index(")", index)
            arguments = [token.strip('"') for token in tokens[index + 1:end] if token != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = parse_liberty_group(tokens, index + 1)
                statements.append(("group", name, arguments, body))
                index += 1
            else:
                statements.append(("complex", name, arguments, None))
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise CheckError(f"unexpected Liberty token '{tokens[index]}' after '{name}'")
    return statements, index


def attributes(body):
    return {name: value for kind, name, value, _ in body if kind == "attribute"}


def groups(body, group_name):
    return [(arguments, inner) for kind, name, arguments, inner in body if kind == "group" and name == group_name]


def liberty_file(flavour, group):
    directory = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    found = sorted(directory.glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
    if not found:
        raise CheckError(f"no TT Liberty for {group} {FLAVOURS[flavour]} in {directory}")
    return found[-1]


def read_cells(names):
    wanted = defaultdict(set)
    for name in names:
        wanted[CELL_NAME.match(name).group(1)].add(name)
    cells = {}
    for flavour, members in wanted.items():
        for group in LIBERTY_GROUPS:
            path = liberty_file(flavour, group)
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read().replace("\\\n", " ")
            starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
            for number, (start, name) in enumerate(starts):
                if name not in members:
                    continue
                end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
                tokens = LIBERTY_TOKEN.findall(text[start:end])
                body, _ = parse_liberty_group(tokens, 0)
                cells[name] = describe_cell(name, groups(body, "cell")[0][1])
    missing = sorted(set(names) - set(cells))
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def describe_cell(name, body):
    cell = {"name": name, "pins": {}, "functions": {}, "ff": None, "latch": None, "statetable": None}
    for pin_names, pin_body in groups(body, "pin"):
        if len(pin_names) != 1:
            raise CheckError(f"{name} groups the pins {', '.join(pin_names)}")
        pin = pin_names[0]
        values = attributes(pin_body)
        cell["pins"][pin] = values.get("direction", "internal")
        function = values.get("function") or values.get("state_function")
        if values.get("three_state"):
            raise CheckError(f"{name} pin {pin} is three-state, which the model does not cover")
        if function and cell["pins"][pin] == "output":
            cell["functions"][pin] = parse_expression(function)
        if values.get("clock_gate_clock_pin") == "true":
            cell["clock_pin"] = pin
    for arguments, ff_body in groups(body, "ff"):
        cell["ff"] = (arguments, attributes(ff_body))
    for arguments, latch_body in groups(body, "latch"):
        cell["latch"] = (arguments, attributes(latch_body))
    for arguments, table_body in groups(body, "statetable"):
        cell["statetable"] = (arguments, attributes(table_body)["table"])
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    cell["buffer"] = None
    if len(inputs) == 1 and len(outputs) == 1 and not (cell["ff"] or cell["latch"] or cell["statetable"]):
        function = cell["functions"].get(outputs[0])
        if function == ("name", inputs[0]):
            cell["buffer"] = (inputs[0], outputs[0], 0)
        elif function == ("not", ("name", inputs[0])):
            cell["buffer"] = (inputs[0], outputs[0], 1)
    return cell


# CELL MODELS
# Flops update with nonblocking assignments, so a zero-delay clock tree of any depth has
# settled at every flop before the first output changes.
def verilog_model(cell):
    pins = cell["pins"]
    ports = [pin for pin, direction in pins.items() if direction in ("input", "output")]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]} {pin};")
    state = []
    if cell["ff"]:
        (variable, complement), values = cell["ff"]
        clock = parse_expression(values["clocked_on"])
        if clock[0] == "name":
            edge = f"posedge {clock[1]}"
        elif clock[0] == "not" and clock[1][0] == "name":
            edge = f"negedge {clock[1][1]}"
        else:
            raise CheckError(f"{cell['name']} is clocked on '{values['clocked_on']}'")
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {complement} = ~{variable};")
        next_state = expression_verilog(parse_expression(values["next_state"]))
        asynchronous = [(key, parse_expression(values[key])) for key in ("clear", "preset") if key in values]
        if asynchronous:
            sensitivity = [edge]
            for key, expression in asynchronous:
                lines.append(f"  wire {key}_active = {expression_verilog(expression)};")
                sensitivity.append(f"posedge {key}_active")
            lines.append(f"  always @({' or '.join(sensitivity)})")
            branches = [f"if ({key}_active) {variable} <= 1'b{0 if key == 'clear' else 1};" for key, _ in asynchronous]
            lines.append("    " + " else ".join(branches) + f" else {variable} <= {next_state};")
        else:
            lines.append(f"  always @({edge}) {variable} <= {next_state};")
        state = [variable, complement]
    if cell["latch"]:
        (variable, complement), values = cell["latch"]
        if "clear" in values or "preset" in values:
            raise CheckError(f"{cell['name']} is a latch with clear or preset")
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {complement} = ~{variable};")
        enable = expression_verilog(parse_expression(values["enable"]))
        data = expression_verilog(parse_expression(values["data_in"]))
        lines.append(f"  always @* if ({enable}) {variable} <= {data};")
        state = [variable, complement]
    if cell["statetable"]:
        lines.extend(statetable_model(cell))
        state = cell["statetable"][0][1].split()
    for pin, function in cell["functions"].items():
        unknown = expression_names(function) - set(ports) - set(state)
        if unknown:
            raise CheckError(f"{cell['name']} pin {pin} reads {', '.join(sorted(unknown))}")
        lines.append(f"  assign {pin} = {expression_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def statetable_model(cell):
    (inputs, outputs), table = cell["statetable"]
    inputs = inputs.split()
    outputs = outputs.split()
    if len(outputs) != 1:
        raise CheckError(f"{cell['name']} has a state table of {len(outputs)} outputs")
    variable = outputs[0]
    lines = [f"  reg {variable};", "  always @* begin"]
    branch = "if"
    for row in table.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] or len(fields[2]) != 1:
            raise CheckError(f"{cell['name']} state table row '{row.strip()}' is not a level-sensitive row")
        terms = []
        for pin, level in zip(inputs, fields[0]):
            if level not in ("L", "H", "-"):
                raise CheckError(f"{cell['name']} state table level '{level}'")
            if level != "-":
                terms.append(f"{pin} === 1'b{1 if level == 'H' else 0}")
        action = {"L": f"{variable} = 1'b0;", "H": f"{variable} = 1'b1;", "N": ";", "X": f"{variable} = 1'bx;"}.get(fields[2][0])
        if action is None:
            raise CheckError(f"{cell['name']} state table output '{fields[2][0]}'")
        lines.append(f"    {branch} ({' && '.join(terms) or '1'}) {action}")
        branch = "else if"
    lines.append(f"    else {variable} = 1'bx;")
    lines.append("  end")
    return lines


# Output that carries SI in shift mode, and its inversion
def scan_polarity(cell):
    (variable, complement), values = cell["ff"]
    next_state = parse_expression(values["next_state"])
    if not expression_names(next_state) <= {"SE", "SI", "D"}:
        raise CheckError(f"{cell['name']} has the next state '{values['next_state']}'")
    found = []
    for pin, function in cell["functions"].items():
        outcomes = set()
        for scan_bit in (0, 1):
            for data_bit in (0, 1):
                state = expression_value(next_state, {"SE": 1, "SI": scan_bit, "D": data_bit})
                output = expression_value(function, {variable: state, complement: 1 - state})
                outcomes.add((scan_bit, output))
        if outcomes == {(0, 0), (1, 1)}:
            found.append((pin, 0))
        elif outcomes == {(0, 1), (1, 0)}:
            found.append((pin, 1))
    if len(found) != 1:
        raise CheckError(f"{cell['name']} does not pass SI to exactly one output in shift mode")
    return found[0]


# NETLIST
# A continuous assignment is kept as an instance of a buffer of this name.
ASSIGN = "assign"
ASSIGN_CELL = {"name": ASSIGN, "pins": {"A": "input", "Y": "output"}, "buffer": ("A", "Y", 0),
               "ff": None, "latch": None, "statetable": None}
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_netlist(path, snapshot):
    text = path.read_text()
    snapshot.parent.mkdir(parents=True, exist_ok=True)
    snapshot.write_text(text)
    tokens = [token for token in NETLIST_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    module = tokens.index("module")
    if tokens[module + 1] != TOP:
        raise CheckError(f"{path} does not start with module {TOP}")
    netlist = {"ports": {}, "instances": {}}
    index = tokens.index(";", module) + 1
    while tokens[index] != "endmodule":
        keyword = tokens[index]
        end = tokens.index(";", index)
        statement = tokens[index:end]
        index = end + 1
        if keyword in ("input", "output", "inout"):
            width = 1
            if statement[1] == "[":
                width = int(statement[2]) - int(statement[4]) + 1
                statement = statement[6:]
            else:
                statement = statement[1:]
            for name in statement:
                if name != ",":
                    netlist["ports"][name] = (keyword, width)
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            target, source = net_name(statement[1:statement.index("=")]), net_name(statement[statement.index("=") + 1:])
            if target is None or source is None:
                raise CheckError(f"{path}: can't read the statement '{' '.join(statement[:8])}'")
            netlist["instances"][f"assign {target}"] = (ASSIGN, {"A": source, "Y": target})
        elif len(statement) >= 3 and statement[2] == "(" and statement[-1] == ")":
            netlist["instances"][instance_name(statement[1])] = (keyword, connections(statement[3:-1], statement[1]))
        else:
            raise CheckError(f"{path}: can't read the statement '{' '.join(statement[:8])}'")
    return netlist


def instance_name(token):
    return token[1:] if token.startswith("\\") else token


def connections(tokens, instance):
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise CheckError(f"can't read the pins of {instance}")
        pin = tokens[index + 1]
        depth = 1
        end = index + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        value = tokens[index + 3:end - 1]
        pins[pin] = net_name(value) if value else None
        if value and pins[pin] is None:
            pins[pin] = "".join(value)
        index = end
    return pins


def net_name(tokens):
    if len(tokens) == 1:
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return None


# CHAIN LIST
def read_chain_list(scan_dir):
    path = scan_dir / "chains.txt"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"can't read the chain list ({error})")
    chains = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8 or not fields[0].isdigit() or not fields[2].isdigit() or fields[3] not in ("yes", "no"):
            raise CheckError(f"{path} line {number} can't be read")
        chain = int(fields[0])
        if chain in chains:
            raise CheckError(f"{path} lists chain {chain} twice")
        chains[chain] = {"clock": fields[1], "length": int(fields[2]), "inverting": fields[3] == "yes",
                         "scan_in": fields[4], "scan_out": fields[5],
                         "first": unescape(fields[6]), "last": unescape(fields[7])}
        order_path = scan_dir / f"chain_{chain}.txt"
        try:
            chains[chain]["flops"] = [unescape(name) for name in order_path.read_text().split()]
        except OSError as error:
            raise CheckError(f"can't read the order of chain {chain} ({error})")
    return chains


def unescape(name):
    return name.replace("\\", "")


# STRUCTURE
def trace_chains(netlist, cells):
    cells = {**cells, ASSIGN: ASSIGN_CELL}
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in netlist["instances"].items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if net is None:
                continue
            if cell["pins"].get(pin) == "input":
                loads[net].append((name, pin))
            elif cell["pins"].get(pin) == "output":
                drivers[net] = (name, pin)
    scan_flops = {name for name, (master, _) in netlist["instances"].items()
                  if master in cells and cells[master]["ff"] and {"SI", "SE"} <= set(cells[master]["pins"])}
    clock_of_net = {}

    def clock_source(net):
        path = []
        inversions = 0
        while net not in clock_of_net:
            if net in netlist["ports"]:
                clock_of_net[net] = (net, 0)
                break
            if net not in drivers:
                raise CheckError(f"clock net {net} has no driver")
            driver, _ = drivers[net]
            master, pins = netlist["instances"][driver]
            cell = cells[master]
            path.append((net, inversions))
            if cell["buffer"]:
                inversions += cell["buffer"][2]
                net = pins[cell["buffer"][0]]
            elif cell.get("clock_pin"):
                net = pins[cell["clock_pin"]]
            else:
                raise CheckError(f"clock net {net} passes {master} ({driver})")
        port, tail = clock_of_net[net]
        for seen, before in path:
            clock_of_net[seen] = (port, (inversions - before + tail) % 2)
        return port, (inversions + tail) % 2

    def next_stages(net):
        reached = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                reached.append((current, inversions))
            for instance, pin in loads.get(current, []):
                master, pins = netlist["instances"][instance]
                cell = cells[master]
                if instance in scan_flops and pin == "SI":
                    reached.append((instance, inversions))
                elif cell["buffer"] and pins.get(cell["buffer"][1]):
                    pending.append((pins[cell["buffer"][1]], inversions + cell["buffer"][2]))
        return reached

    traced = {}
    seen_flops = set()
    for chain in range(CHAINS):
        result = {"flops": [], "inversions": 0, "clocks": set(), "problems": [], "falling": 0}
        traced[chain] = result
        net = f"scan_in[{chain}]"
        while True:
            reached = next_stages(net)
            if len(reached) != 1:
                names = ", ".join(target for target, _ in reached[:3]) or "nothing"
                result["problems"].append(f"after {len(result['flops'])} flops the chain reaches {names}")
                break
            target, inversions = reached[0]
            result["inversions"] += inversions
            if target.startswith("scan_out["):
                result["scan_out"] = target
                break
            if target in seen_flops:
                result["problems"].append(f"{target} is reached twice")
                break
            seen_flops.add(target)
            master, pins = netlist["instances"][target]
            output, inverting = scan_polarity(cells[master])
            result["flops"].append(target)
            result["inversions"] += inverting
            if not pins.get("CLK"):
                result["problems"].append(f"{target} has no clock")
                break
            port, clock_inversions = clock_source(pins["CLK"])
            result["clocks"].add(port)
            edge = parse_expression(cells[master]["ff"][1]["clocked_on"])[0] == "not"
            result["falling"] += int(edge) ^ clock_inversions
            net = pins.get(output)
            if net is None:
                result["problems"].append(f"{target} has no {output}")
                break
    unchained = scan_flops - seen_flops
    return traced, len(scan_flops), sorted(unchained)


def compare_structure(chains, traced):
    verdicts = {}
    for chain in range(CHAINS):
        problems = list(traced[chain]["problems"])
        listed = chains.get(chain)
        found = traced[chain]
        if listed is None:
            problems.append("missing from the chain list")
        else:
            if listed["scan_in"] != f"scan_in[{chain}]" or listed["scan_out"] != f"scan_out[{chain}]":
                problems.append(f"listed between {listed['scan_in']} and {listed['scan_out']}")
            if len(listed["flops"]) != listed["length"]:
                problems.append(f"order file has {len(listed['flops'])} flops for length {listed['length']}")
            if listed["flops"][:1] != [listed["first"]] or listed["flops"][-1:] != [listed["last"]]:
                problems.append("first or last flop differs from the order file")
            if listed["inverting"] != bool(listed["length"] % 2):
                problems.append(f"listed inverting={listed['inverting']} for {listed['length']} QN stages")
            if not found["problems"]:
                if found.get("scan_out") != f"scan_out[{chain}]":
                    problems.append(f"netlist chain ends at {found.get('scan_out')}")
                if found["flops"] != listed["flops"]:
                    position = next((index for index, (a, b) in enumerate(zip(found["flops"], listed["flops"])) if a != b),
                                    min(len(found["flops"]), len(listed["flops"])))
                    problems.append(f"netlist order differs from the list at flop {position} "
                                    f"({len(found['flops'])} flops in the netlist)")
                if bool(found["inversions"] % 2) != listed["inverting"]:
                    problems.append(f"netlist parity is {found['inversions']} inversions, list says "
                                    f"inverting={'yes' if listed['inverting'] else 'no'}")
                if found["clocks"] != {listed["clock"]}:
                    problems.append(f"flops clocked from {', '.join(sorted(found['clocks']))}, list says {listed['clock']}")
            if found["falling"]:
                problems.append(f"{found['falling']} flops capture on the falling edge")
        verdicts[chain] = problems
    extra = sorted(set(chains) - set(range(CHAINS)))
    if extra:
        raise CheckError(f"chain list holds chains {extra} beyond the {CHAINS} ports")
    return verdicts


# STIMULUS
# Each chain gets a walking one, which fixes the shift length, followed by its own
# pseudo-random bits, which tell the chains apart and exercise both values at every flop.
def make_stimulus(lengths):
    longest = max(lengths.values())
    walking = longest + 1
    cycles = walking + 2 * longest + 32
    bits = {}
    for chain in range(CHAINS):
        generator = random.Random(0x5CA7 + chain)
        bits[chain] = [1] + [0] * (walking - 1) + [generator.getrandbits(1) for _ in range(cycles - walking)]
    return bits, cycles


def judge_response(samples, bits, length, inverting):
    cycles = len(samples)
    expected = [bit ^ inverting for bit in bits]
    for cycle in range(length, cycles):
        value = samples[cycle]
        if value not in "01":
            return f"{value} on scan_out at cycle {cycle}, after the flush"
        if int(value) != expected[cycle - length]:
            return f"mismatch at cycle {cycle} ({describe_delay(samples, bits)})"
    return None


def describe_delay(samples, bits):
    cycles = len(samples)
    for delay in range(cycles - 64):
        for inversion in (0, 1):
            if all(samples[cycle] == str(bits[cycle - delay] ^ inversion) for cycle in range(delay, cycles)):
                return f"output is the input after {delay} cycles{', inverted' if inversion else ''}"
    return "output matches the input at no shift length"


# SIMULATION
# Verilator is two-state: unknown initial state is randomised, and the run is repeated with a
# second seed, so a scan_out that still depends on it after the flush fails the comparison.
# Icarus runs the same testbench in four states, where such a bit is an X.
VERILATOR_SEEDS = (1, 2)


def simulate(label, netlist_path, cell_models, models, stimulus, cycles, out_dir, deadline, simulator, build_jobs):
    work = (out_dir / label).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cells_path = work / "cells.v"
    cells_path.write_text("`timescale 1ns/1ps\n" + "\n\n".join(cell_models) + "\n")
    stimulus_path = work / "stimulus.txt"
    stimulus_path.write_text("\n".join("".join(str(stimulus[chain][cycle]) for chain in reversed(range(CHAINS)))
                                       for cycle in range(cycles)) + "\n")
    sources = [str(REPOSITORY / "tests/scan/scan_shift_tb.sv"), str(cells_path), *(str(path.resolve()) for path in models),
               str(netlist_path.resolve())]

    def plusargs(run_name):
        return [f"+stimulus={stimulus_path}", f"+response={work / f'response_{run_name}.txt'}", f"+cycles={cycles}"]

    if simulator == "verilator":
        model_dir = work / "verilator"
        if model_dir.exists():
            shutil.rmtree(model_dir)
        build = ["verilator", "--binary", "--timing", "-j", str(build_jobs), "-fno-dfg", "--top-module", "scan_shift_tb",
                 "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--Mdir", str(model_dir), *sources]
        runs = {f"seed{seed}": [str(model_dir / "Vscan_shift_tb"), *plusargs(f"seed{seed}"),
                                "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] for seed in VERILATOR_SEEDS}
    else:
        program = work / "scan_shift.vvp"
        build = ["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb", *sources]
        runs = {"4state": ["vvp", "-n", str(program), *plusargs("4state")]}

    started = time.monotonic()
    steps = [("build", build)] + [(f"run_{name}", command) for name, command in runs.items()]
    for step, command in steps:
        log_path = work / f"{step}.log"

        # The build starts compilers of its own, so a step that overruns is ended with its
        # whole process group.
        with open(log_path, "w") as log:
            try:
                process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                           start_new_session=True)
            except OSError as error:
                raise CheckError(f"{label}: simulator can't start ({error})")
            try:
                returncode = process.wait(timeout=max(deadline - time.monotonic(), 1))
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CheckError(f"{label}: simulation {step} ran past the time limit")
        if returncode != 0:
            tail = log_path.read_text(errors="replace").strip().splitlines()[-3:]
            raise CheckError(f"{label}: simulation {step} failed ({' / '.join(tail)})")

    samples = {}
    for name in runs:
        response_path = work / f"response_{name}.txt"
        try:
            lines = response_path.read_text().split()
        except OSError:
            raise CheckError(f"{label}: simulation {name} wrote no response")
        if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
            raise CheckError(f"{label}: response of {name} holds {len(lines)} samples for {cycles} cycles")
        samples[name] = {chain: [line[CHAINS - 1 - chain].lower() for line in lines] for chain in range(CHAINS)}
    return samples, time.monotonic() - started


# BAD INPUTS
# A netlist copy in which one flop of a chain is bypassed: its successor's SI is moved
# to the net that feeds the flop's own SI.
def corrupt_netlist(netlist_path, chains, out_dir):
    chain = CHAINS // 2
    flops = chains[chain]["flops"]
    skipped, successor = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    text = netlist_path.read_text()
    skipped_si = si_connection(text, skipped)
    successor_si = si_connection(text, successor)
    start, end = successor_si[1]
    text = text[:start] + skipped_si[0] + text[end:]
    path = out_dir / "corrupt" / netlist_path.name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"corrupt: chain {chain} bypasses {skipped} in {path}")
    return path


def si_connection(text, instance):
    match = re.search(rf"\s\\?{re.escape(instance)}\s+\((.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"no instance {instance} to corrupt")
    pin = re.search(r"\.SI\(\s*([^()\s]+)\s*\)", match.group(1))
    if not pin:
        raise CheckError(f"{instance} has no SI connection")
    offset = match.start(1) + pin.start(1)
    return pin.group(1), (offset, offset + len(pin.group(1)))


def corrupt_order(scan_dir, out_dir):
    chain = CHAINS // 2
    target = out_dir / "corrupt" / "scan"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(scan_dir, target)
    order_path = target / f"chain_{chain}.txt"
    flops = order_path.read_text().split()
    middle = len(flops) // 2
    flops[middle], flops[middle + 1] = flops[middle + 1], flops[middle]
    order_path.write_text("\n".join(flops) + "\n")
    print(f"corrupt: chain {chain} lists flops {middle} and {middle + 1} swapped in {target}")
    return target


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a gate netlist.")
    parser.add_argument("--netlist", type=Path, action="append", required=True, help="gate netlist, once for each")
    parser.add_argument("--scan-dir", type=Path, default=Path("build/layout/scan"), help="chains.txt and chain_N.txt")
    parser.add_argument("--model", type=Path, action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--out", type=Path, default=Path("build/scan_check"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4, help="shared by the simulator builds")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the whole check")
    parser.add_argument("--corrupt", choices=("link", "order"), help="check a broken copy made from the inputs")
    parser.add_argument("--config", required=True, help="sign-off configuration whose chain count applies")
    parser.add_argument("--targets", type=Path, default=Path("flow/check_targets.tsv"))
    args = parser.parse_args()

    global CHAINS
    CHAINS = round(check_floorplan.read_targets(args.targets, args.config)["chains"])
    started = time.monotonic()
    try:
        failures = run(args, started + args.timeout)
    except CheckError as error:
        failures = [str(error)]
    except Exception as error:
        traceback.print_exc()
        failures = [f"crash ({type(error).__name__}: {error})"]
    print(f"elapsed {time.monotonic() - started:.0f} s")
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        print(f"SCAN FAIL {failures[0]}{more}")
        sys.exit(1)
    print("SCAN PASS")


def run(args, deadline):
    args.out.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + [args.scan_dir / "chains.txt"] + args.model:
        if not path.is_file():
            raise CheckError(f"missing input {path}")
    scan_dir = args.scan_dir
    netlist_paths = {(path.parent.name if path.stem == TOP else path.stem): path for path in args.netlist}
    chains = read_chain_list(scan_dir)
    if args.corrupt == "link":
        netlist_paths = {"corrupt_link": corrupt_netlist(args.netlist[0], chains, args.out)}
    elif args.corrupt == "order":
        scan_dir = corrupt_order(scan_dir, args.out)
        chains = read_chain_list(scan_dir)
        netlist_paths = {"corrupt_order": args.netlist[0]}

    # NETLISTS AND MODELS
    # The flow may rewrite its outputs during the check, so each netlist is read once and the
    # simulation runs on that copy.
    snapshots = {label: args.out.resolve() / label / path.name for label, path in netlist_paths.items()}
    netlists = {label: read_netlist(path, snapshots[label]) for label, path in netlist_paths.items()}
    masters = {master for netlist in netlists.values() for master, _ in netlist["instances"].values()} - {ASSIGN}
    modelled = set()
    for model in args.model:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))

    # Tap cells have no Liberty view and no pins, so an empty module stands for them.
    connected = {master for netlist in netlists.values() for master, pins in netlist["instances"].values() if pins}
    physical = sorted(master for master in masters - connected if CELL_NAME.match(master))
    standard = sorted(master for master in connected if CELL_NAME.match(master))
    unknown = sorted(masters - set(standard) - set(physical) - modelled)
    if unknown:
        raise CheckError(f"no model for {', '.join(unknown[:5])}")
    cells = read_cells(standard)
    report_kit_coverage(cells)
    cell_models = [verilog_model(cells[name]) for name in standard]
    cell_models += [f"module {name};\nendmodule" for name in physical]
    macros = ", ".join(sorted(modelled & masters)) or "no macro"
    print(f"models: {len(standard)} cell types from the typical Liberty, {macros} from "
          f"{', '.join(str(model) for model in args.model) or 'nothing'}")

    # STRUCTURE
    structures = {}
    unchained_notes = []
    for label, netlist in netlists.items():
        traced, flop_count, unchained = trace_chains(netlist, cells)
        structures[label] = (traced, compare_structure(chains, traced))
        chained = sum(len(traced[chain]["flops"]) for chain in range(CHAINS))
        print(f"{label}: {netlist_paths[label]}, {len(netlist['instances'])} instances, "
              f"{flop_count} scan flops, {chained} traced in chains")
        if unchained:
            unchained_notes.append(f"{label}: {len(unchained)} scan flops in no chain, such as {unchained[0]}")

    # SHIFT
    lengths = {chain: chains[chain]["length"] if chain in chains else 1 for chain in range(CHAINS)}
    stimulus, cycles = make_stimulus(lengths)
    jobs = len(netlists)
    build_jobs = max(1, args.threads // jobs)
    samples = {}
    failures = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {label: pool.submit(simulate, label, path, cell_models, args.model, stimulus, cycles, args.out,
                                      deadline, args.simulator, build_jobs)
                   for label, path in snapshots.items()}
        for label, future in futures.items():
            try:
                samples[label], seconds = future.result()
                print(f"{label}: {cycles} shift cycles in {args.simulator} "
                      f"({', '.join(samples[label])}), {seconds:.0f} s")
            except CheckError as error:
                failures.append(str(error))

    # VERDICTS
    for label in netlists:
        traced, structure = structures[label]
        for chain in range(CHAINS):
            listed = chains.get(chain)
            problems = list(structure[chain])
            if label not in samples:
                problems.append("not simulated")
            elif listed:
                for name, response in samples[label].items():
                    problem = judge_response(response[chain], stimulus[chain], listed["length"], int(listed["inverting"]))
                    if problem:
                        problems.append(f"{name}: {problem}")
            if listed:
                summary = f"{listed['clock']:8s} {listed['length']:4d} flops " \
                          f"{'inverting' if listed['inverting'] else 'non-inverting':13s}"
            else:
                summary = f"{'?':8s} {len(traced[chain]['flops']):4d} flops {'?':13s}"
            verdict = "FAIL " + "; ".join(problems) if problems else "PASS"
            print(f"{label} chain {chain:2d} {summary} {verdict}")
            if problems:
                failures.append(f"{label} chain {chain}: {problems[0]}")
    return failures + unchained_notes


def report_kit_coverage(cells):
    directory = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    defined = set()
    for path in directory.glob("*.v"):
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M))
    covered = [name for name in cells if name in defined]
    gates = [name for name in cells if cells[name].get("clock_pin")]
    flavours = sorted({CELL_NAME.match(name).group(1) for name in cells if name not in defined})
    print(f"kit Verilog models: {len(covered)} of {len(cells)} cell types used, "
          f"{sum(name in defined for name in gates)} of {len(gates)} clock gates, "
          f"missing flavours {', '.join(flavours) or 'none'}")


if __name__ == "__main__":
    main()
