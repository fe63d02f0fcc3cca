#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_pin_list

# TARGETS
# Each configuration's targets come from the targets file (--targets, --config).
BANK_ORDER = [("u_match0", "u_bank_bid"), ("u_match0", "u_bank_ask"),
              ("u_match1", "u_bank_ask"), ("u_match1", "u_bank_bid")]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLAVOURS = ["R", "L", "SL"]
FIRST_STAGE = re.compile(r"(^|[./])stage1(\\?\[|\$|$)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
MACRO_NAME = re.compile(r"^(u_match[01])[./](u_bank_(?:bid|ask))[./]u_ram([0-5])[./]u_macro$")


class Findings:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


# READERS
TARGET_NAMES = {"grade", "utilization", "utilization_ceiling", "aspect", "macros", "macro_halo", "bank_channel",
                "west_orientation", "east_orientation", "pin_edges", "chains", "ring_chain", "top_signal_layer",
                "supply_layers", "supply_pin_layer", "core_width", "core_height"}
REQUIRED_TARGETS = TARGET_NAMES - {"core_width", "core_height"}


def read_targets(path, config):
    """The configuration's targets: its own rows over those of the configuration that it names as 'same'."""
    rows = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) != 3 or not words[2].strip():
            raise SystemExit(f"error: {path} line {number}: cannot read '{line.strip()}'")
        name, target, value = (word.strip() for word in words)
        if target != "same" and target not in TARGET_NAMES:
            raise SystemExit(f"error: {path} line {number}: unknown target {target}")
        rows.setdefault(name, {})[target] = value
    if config not in rows:
        raise SystemExit(f"error: {path} has no targets for {config}")
    chain = [config]
    while "same" in rows[chain[-1]]:
        base = rows[chain[-1]]["same"]
        if base not in rows or base in chain:
            raise SystemExit(f"error: {path}: {chain[-1]} takes the targets of {base}, which cannot be read")
        chain.append(base)
    targets = {}
    for name in reversed(chain):
        targets.update({key: value for key, value in rows[name].items() if key != "same"})
    missing = sorted(REQUIRED_TARGETS - set(targets))
    if missing:
        raise SystemExit(f"error: {path} gives {config} no {', '.join(missing)}")
    for key in ("utilization", "utilization_ceiling", "aspect", "macro_halo", "bank_channel", "core_width",
                "core_height", "macros", "chains", "ring_chain"):
        if key in targets:
            try:
                targets[key] = float(targets[key])
            except ValueError:
                raise SystemExit(f"error: {path}: {config} {key} '{targets[key]}' is not a number")
    for key in ("supply_layers", "pin_edges"):
        targets[key] = set(targets[key].split())
    return targets


def read_settings(paths):
    """Settings from the shared file and then the grade's own, whose values come last."""
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^set (\w+) (.+?)\s*(;#.*)?$", line.rstrip())
            if match and not match.group(2).startswith("["):
                value = re.sub(r"\$(\w+)", lambda name: values.get(name.group(1), name.group(0)), match.group(2))
                values[match.group(1)] = value.strip("{}")
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def def_statements(path, section):
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                yield statement
                statement = []
    if not inside:
        raise SystemExit(f"error: no {section} section in {path}")


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                break
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise SystemExit(f"error: {path} has no units, die area or rows")

    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        status = None
        location = None
        orientation = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (int(words[index + 2]), int(words[index + 3]))
                orientation = words[index + 5]
        design["components"][name] = {"master": master, "status": status, "location": location,
                                      "orientation": orientation}

    for words in def_statements(path, "PINS"):
        name = words[1]
        pin = {"net": None, "layers": set(), "location": None, "use": None, "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        design["pins"].setdefault(name, []).append(pin)
    return design


def read_nets(path, section):
    nets = {}
    for words in def_statements(path, section):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        layers = {word for word in words[index:] if word in LAYERS}
        nets[name] = {"connections": connections, "layers": layers}
    return nets


# CHECKS
def check_settings(settings, targets, findings):
    def number(name):
        try:
            return float(settings[name])
        except (KeyError, ValueError):
            findings.check(False, f"settings: {name} missing or not a number")
            return None

    utilization = number("core_utilization")
    findings.check(utilization == targets["utilization"],
                   f"settings: core_utilization {utilization}, target {targets['utilization']}")
    if "core_width" in targets:
        size = settings.get("core_size", "").split()
        findings.check(len(size) == 2 and [float(word) for word in size] == [targets["core_width"], targets["core_height"]],
                       f"settings: core_size '{settings.get('core_size')}', target {targets['core_width']} "
                       f"{targets['core_height']}")
    else:
        aspect = number("core_aspect")
        findings.check(aspect == targets["aspect"], f"settings: core_aspect {aspect}, target {targets['aspect']}")
        findings.check(not settings.get("core_size", "").split(), "settings: core_size is set without a tile target")
    findings.check(number("scan_chain_count") == targets["chains"],
                   f"settings: scan_chain_count is not {targets['chains']:.0f}")
    findings.check(number("scan_ring_chain") == targets["ring_chain"],
                   f"settings: scan_ring_chain is not {targets['ring_chain']:.0f}")
    top_layer = targets["top_signal_layer"]
    findings.check(settings.get("top_signal_layer") == top_layer,
                   f"settings: top_signal_layer {settings.get('top_signal_layer')}, target {top_layer}")
    for name in ("signal_layers", "clock_route_layers"):
        span = settings.get(name, "")
        top = span.split("-")[-1] if span else None
        findings.check(top in LAYERS and LAYERS.index(top) <= LAYERS.index(top_layer),
                       f"settings: {name} '{span}' reaches above {top_layer}")
    findings.check(set(settings.get("supply_layers", "").split()) == targets["supply_layers"],
                   f"settings: supply_layers {settings.get('supply_layers')}, target {' '.join(sorted(targets['supply_layers']))}")
    findings.check(settings.get("supply_pin_layer") == targets["supply_pin_layer"],
                   f"settings: supply_pin_layer {settings.get('supply_pin_layer')}, target {targets['supply_pin_layer']}")
    for name in ("macro_halo", "bank_channel"):
        findings.check(number(name) == targets[name], f"settings: {name} {settings.get(name)}, target {targets[name]}")


def check_outline(design, lef, targets, findings):
    units = design["units"]
    rows = design["rows"]
    row_height = round(lef_site_height(lef) * units)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    findings.check(width > height, f"outline: the long edge is not north ({width:.1f} x {height:.1f} um)")
    aspect = targets["aspect"]
    findings.check(abs(width / height - aspect) <= 0.02 * aspect,
                   f"outline: core aspect {width / height:.3f}, target {aspect}")
    for name, value in (("core_width", width), ("core_height", height)):
        if name in targets:
            findings.check(abs(value - targets[name]) <= 0.005,
                           f"outline: {name.replace('_', ' ')} {value:.3f} um, target {targets[name]}")

    area = 0.0
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None:
            findings.check(False, f"outline: no LEF for {component['master']} ({name})")
            continue
        if master["class"].startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / (width * height)
    floor, ceiling = targets["utilization"], targets["utilization_ceiling"]
    findings.check(floor - 0.005 <= utilization <= ceiling,
                   f"outline: utilization {utilization:.3f}, expected {floor} to {ceiling}")
    print(f"core {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}% (cells, taps and macros)")
    return core


def lef_site_height(lef):
    heights = [macro["size"][1] for macro in lef.values() if macro["class"].startswith("CORE") and macro["size"]]
    return min(heights) if heights else 0.27


def macro_box(component, lef, units):
    width, height = lef[component["master"]]["size"]
    x, y = component["location"]
    orientation = component["orientation"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def check_macros(design, lef, targets, core, findings):
    units = design["units"]
    halo = round(targets["macro_halo"] * units)
    channel = targets["bank_channel"]
    macros = {}
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            macros[name] = component
    findings.check(len(macros) == targets["macros"], f"macros: {len(macros)} found, {targets['macros']:.0f} expected")

    banks = {}
    for name, component in macros.items():
        match = MACRO_NAME.match(name)
        if not findings.check(match is not None, f"macros: {name} is no bank macro"):
            continue
        findings.check(component["status"] in ("FIXED", "FIRM"), f"macros: {name} is not fixed")
        engine, bank, ram = match.group(1), match.group(2), int(match.group(3))
        box = macro_box(component, lef, units)
        banks.setdefault((engine, bank), {})[ram] = (component["orientation"], box)
        west_column = ram < 3
        expected = targets["west_orientation" if west_column else "east_orientation"]
        findings.check(component["orientation"] == expected,
                       f"macros: {name} is {component['orientation']}, expected {expected} so its pins face the channel")
        findings.check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                       f"macros: {name} lies outside the core")

    centres = []
    for key in BANK_ORDER:
        bank = banks.get(key, {})
        if not findings.check(len(bank) == 6, f"macros: bank {'.'.join(key)} has {len(bank)} of 6 macros"):
            continue
        west = [bank[ram][1] for ram in range(3)]
        east = [bank[ram][1] for ram in range(3, 6)]
        gap = (min(box[0] for box in east) - max(box[2] for box in west)) / units
        findings.check(abs(gap - channel) <= 0.5,
                       f"macros: channel of {'.'.join(key)} is {gap:.2f} um, setting {channel}")
        findings.check(min(box[1] for box in west + east) == core[1],
                       f"macros: bank {'.'.join(key)} does not stand on the south edge of the core")
        centres.append(sum(box[0] + box[2] for box in west + east) / 12)
    findings.check(centres == sorted(centres), "macros: banks are not in order west to east")

    # KEEP-OUTS
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                for bank in banks.values() for _, box in bank.values()]
    row_height = round(lef_site_height(lef) * units)
    crossing = [row for row in design["rows"] for keepout in keepouts
                if row[0] < keepout[2] and keepout[0] < row[2] and row[1] < keepout[3] and keepout[1] < row[1] + row_height]
    findings.check(not crossing, f"keep-outs: {len(crossing)} rows reach into a macro halo")
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["location"] is None:
            continue
        master = lef.get(component["master"])
        if master is None:
            continue
        x, y = component["location"]
        box = (x, y, x + round(master["size"][0] * units), y + round(master["size"][1] * units))
        for keepout in keepouts:
            if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                intruders.append(name)
                break
    findings.check(not intruders, f"keep-outs: {len(intruders)} cells inside a macro halo, such as {intruders[:3]}")


def check_pins(design, pin_rows, top_source, targets, findings):
    units = design["units"]
    die = design["die"]
    listed = {pin for _, _, pin in pin_rows}
    signal_pins = {name for name, shapes in design["pins"].items() if shapes[0]["use"] not in ("POWER", "GROUND")}
    findings.check(listed == signal_pins,
                   f"pins: the list and the layout differ in {sorted(listed ^ signal_pins)[:5]}")
    if top_source:
        current = make_pin_list.pin_list(make_pin_list.read_ports(top_source))
        findings.check([tuple(row) for row in current] == [tuple(row) for row in pin_rows],
                       f"pins: the committed list is not the one that {top_source} gives")

    listed_edges = {side for side, _, _ in pin_rows}
    findings.check(listed_edges <= targets["pin_edges"],
                   f"pins: the list uses edges {sorted(listed_edges)}, target {sorted(targets['pin_edges'])}")
    for edge in ("north", "south"):
        rows = [(layer, pin) for side, layer, pin in pin_rows if side == edge]
        xs = []
        for layer, pin in rows:
            shapes = design["pins"].get(pin)
            if not shapes or shapes[0]["location"] is None:
                findings.check(False, f"pins: {pin} is not placed")
                continue
            x, y = shapes[0]["location"]
            edge_y = die[3] if edge == "north" else die[1]
            findings.check(abs(y - edge_y) <= units, f"pins: {pin} is not on the {edge} edge")
            findings.check(shapes[0]["layers"] == {layer}, f"pins: {pin} is on {shapes[0]['layers']}, listed {layer}")
            xs.append(x)
        findings.check(xs == sorted(xs), f"pins: the {edge} pins are not in the listed order west to east")

    for name, shapes in design["pins"].items():
        if shapes[0]["use"] in ("POWER", "GROUND"):
            layers = set().union(*(shape["layers"] for shape in shapes))
            findings.check(layers == {targets["supply_pin_layer"]}, f"pins: supply pin {name} on {layers}")


def check_chains(design, nets, lef, chain_file, targets, findings):
    chain_count = round(targets["chains"])
    ring_chain = round(targets["ring_chain"])
    components = design["components"]
    pin_net = {}
    net_driver = {}
    for net_name, net in nets.items():
        for inst, pin in net["connections"]:
            pin_net[(inst, pin)] = net_name
            if inst == "PIN":
                if design["pins"].get(pin, [{}])[0].get("direction") == "INPUT":
                    net_driver[net_name] = ("PIN", pin)
                continue
            master = lef.get(components.get(inst, {}).get("master"))
            if master and master["pins"].get(pin) == "OUTPUT":
                net_driver[net_name] = (inst, pin)

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = net_driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((driver[0], "CLK"))
            elif re.match(r"^(BUF|INV|CKINV|HB)", master):
                net = pin_net.get((driver[0], "A"))
            else:
                return None
        return None

    # Repair may have put buffers, or pairs of inverters, on the scan paths.
    def source_of(net):
        inversions = 0
        for _ in range(64):
            driver = net_driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, inversions
            master = components[driver[0]]["master"]
            if not re.match(r"^(BUF|HB|INV|CKINV)", master):
                return driver, inversions
            inversions += master.startswith(("INV", "CKINV"))
            net = pin_net.get((driver[0], "A"))
        return None, inversions

    def fed_from(net, source):
        found, inversions = source_of(net)
        return found == source and inversions % 2 == 0

    rows = []
    with open(chain_file) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 8:
                raise SystemExit(f"error: cannot read chain list line '{line.strip()}'")
            rows.append(words)
    findings.check(sorted(int(row[0]) for row in rows) == list(range(chain_count)),
                   f"chains: {len(rows)} chains listed, {chain_count} expected")

    flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    seen = set()
    for chain, clock, length, inverting, scan_in, scan_out, first, last in rows:
        chain = int(chain)
        expected_clock = "ring_clk" if chain == ring_chain else "clk"
        findings.check(clock == expected_clock, f"chains: chain {chain} is listed on {clock}")
        order_file = os.path.join(os.path.dirname(chain_file), f"chain_{chain}.txt")
        members = [line.strip() for line in open(order_file) if line.strip()]
        findings.check(len(members) == int(length), f"chains: chain {chain} lists {length}, its order {len(members)}")
        findings.check(inverting == ("yes" if len(members) % 2 else "no"),
                       f"chains: chain {chain} inversion is recorded as {inverting}")
        findings.check(not FIRST_STAGE.search(members[-1]),
                       f"chains: chain {chain} ends on a synchronizer's first stage {members[-1]}")
        clocks = {clock_port(member) for member in members}
        findings.check(clocks == {expected_clock}, f"chains: chain {chain} holds flops on {clocks}")
        previous = ("PIN", scan_in)
        for member in members:
            findings.check(member in flops, f"chains: {member} of chain {chain} is no scan flop")
            findings.check(member not in seen, f"chains: {member} stands in two chains")
            seen.add(member)
            findings.check(fed_from(pin_net.get((member, "SI")), previous),
                           f"chains: {member} of chain {chain} is not fed from {previous[0]}")
            findings.check(fed_from(pin_net.get((member, "SE")), ("PIN", "scan_en")),
                           f"chains: scan enable of {member} does not come from scan_en")
            previous = (member, "QN")
        findings.check(fed_from(pin_net.get(("PIN", scan_out)), previous),
                       f"chains: {scan_out} is not driven from the end of chain {chain}")
    findings.check(seen == flops, f"chains: {len(flops - seen)} scan flops stand in no chain")


def check_routing(nets, special, targets, findings):
    supply_layers = targets["supply_layers"]
    high = [name for name, net in nets.items() if net["layers"] & supply_layers]
    findings.check(not high, f"routing: {len(high)} signal nets use M8 or M9, such as {high[:3]}")
    for name in ("VDD", "VSS"):
        layers = special.get(name, {}).get("layers", set())
        findings.check(supply_layers <= layers,
                       f"routing: {name} has no mesh on {' and '.join(sorted(supply_layers))} ({sorted(layers)})")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--config", required=True, help="sign-off configuration whose targets apply")
    parser.add_argument("--targets", default="flow/check_targets.tsv")
    parser.add_argument("--settings", default="flow/settings.tcl", help="shared settings; the grade's file follows")
    parser.add_argument("--pins", default="flow/kohala_ob.pins")
    parser.add_argument("--top", default="rtl/kohala_ob.sv", help="top source the pin list is written from")
    parser.add_argument("--chains", help="chain list; default scan/chains.txt beside the DEF")
    parser.add_argument("--memory-list", default="build/memories/memory_list.tsv")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--routed", action="store_true", help="also hold the wires to the routing layers")
    args = parser.parse_args()

    chains = args.chains or os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "scan", "chains.txt")
    lef_files = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
    with open(args.memory_list) as stream:
        lef_files += [row["lef"] for row in csv.DictReader(stream, delimiter="\t")
                      if row["name"] == "fakeram7_128x64"]
    if not os.path.isfile(args.targets):
        raise SystemExit(f"error: {args.targets} not found")
    targets = read_targets(args.targets, args.config)
    settings_files = [args.settings]
    if targets["grade"] != "900m":
        # A derived configuration's settings follow those that it derives from (c_lp: c, then c_lp).
        parts = targets["grade"].split("_")
        for count in range(1, len(parts) + 1):
            settings_files.append(os.path.join(os.path.dirname(args.settings), f"grade_{'_'.join(parts[:count])}.tcl"))
    for path in [args.def_file, args.pins, chains, args.top] + settings_files + lef_files:
        if not os.path.isfile(path):
            raise SystemExit(f"error: {path} not found")

    findings = Findings()
    settings = read_settings(settings_files)
    lef = read_lef(lef_files)
    design = read_def(args.def_file)
    nets = read_nets(args.def_file, "NETS")
    pin_rows = []
    for line in open(args.pins):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3:
            raise SystemExit(f"error: cannot read pin list line '{line.strip()}'")
        pin_rows.append(tuple(words))

    print(f"targets of {args.config} from {args.targets}, settings from {' and '.join(settings_files)}")
    check_settings(settings, targets, findings)
    core = check_outline(design, lef, targets, findings)
    check_macros(design, lef, targets, core, findings)
    check_pins(design, pin_rows, args.top, targets, findings)
    check_chains(design, nets, lef, chains, targets, findings)
    if args.routed:
        check_routing(nets, read_nets(args.def_file, "SPECIALNETS"), targets, findings)

    for failure in findings.failures[:40]:
        print("FAIL " + failure)
    if len(findings.failures) > 40:
        print(f"FAIL ... and {len(findings.failures) - 40} more")
    print(f"{findings.passes} checks passed, {len(findings.failures)} failed")
    sys.exit(1 if findings.failures else 0)


if __name__ == "__main__":
    main()
