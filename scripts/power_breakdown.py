#!/usr/bin/env python3
"""Breakdown of a sign-off power run of the flat netlist.

Reads the sign-off run's report.json (its power figures) and power/instances.tsv (each instance's
internal, switching and leakage power), and the layout's DEF that the run judged (cells, nets and
places). It gives:
  - the command's own figures, by group (clock, sequential, combinational, macro) and by kind
    (internal, switching, leakage), and the logic's share (power less the macros);
  - the instances by kind of cell: macros, clock-tree buffers, clock gates, registers, hold
    buffers, other combinational cells, taps and fill;
  - the registers and combinational cells by register group: each combinational cell goes to the
    register groups (and memory inputs, clock-gate enables and output ports) whose fan-in cone
    holds it, split equally where it feeds several;
  - the logic's power by placement region (north band, bank channels, gaps);
  - the clock tree by cell, and the hold buffers by cell and by the pin that they delay.
Every table adds up to the run's total; a sum that does not, a missing file or figure, or a
line that cannot be read stops the script with an error.
"""
import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan
import region_budget

TOLERANCE_MW = 0.01
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw", "pad_power_mw", "workload_ns"]
REGISTER = re.compile(r"^(SDF[HL]|DFF[HL]|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_PORTS = ("clk", "ring_clk")
SCAN_PINS = ("SI", "SE")
CLOCK_PINS = ("CLK", "clk")
BIT_INDEX = re.compile(r"\[\d+\]$")


class InputError(Exception):
    pass


def register_group(name):
    """A register's group: its name without escapes, bit indices and the synthesis suffix."""
    name = name.replace("\\", "")
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def unit_of(group):
    """The module path that holds a register group."""
    return group.rsplit(".", 1)[0] if "." in group else "(top)"


def read_instances(path):
    rows = {}
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise InputError(f"{path}:{number}: {len(row)} fields")
            try:
                values = [float(value) * 1e3 for value in row[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable number")
            if abs(sum(values[:3]) - values[3]) > 1e-6:
                raise InputError(f"{path}:{number}: kinds do not add up to the total")
            rows[row[0]] = (row[1], values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def macro_estimates(config_path):
    """The [power] macro_mw table of a configuration and the files that it includes."""
    estimates = {}
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        estimates.update(macro_estimates(include))
    estimates.update(config.get("power", {}).get("macro_mw", {}))
    return estimates


def mw(value):
    return f"{value:8.3f}"


def table(title, header, rows, total_row=None):
    lines = [title, "  " + header]
    lines += ["  " + row for row in rows]
    if total_row:
        lines.append("  " + total_row)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run", help="the sign-off run's folder (report.json, power/instances.tsv)")
    parser.add_argument("--config", required=True, help="the sign-off configuration (for the macro estimate)")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the run judged")
    parser.add_argument("--memory-list", default="build/memories/memory_list.tsv")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--halo", type=float, default=1.08)
    parser.add_argument("--top", type=int, default=20, help="register groups listed one by one")
    parser.add_argument("--tsv", help="also write every instance's kind, group share and region here")
    parser.add_argument("--out", help="the report; default: standard output")
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    instances_path = os.path.join(args.run, "power", "instances.tsv")
    lef_files = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
                 for flavour in floorplan.FLAVOURS]
    for path in [report_path, instances_path, args.config, args.def_file, args.memory_list] + lef_files:
        if not os.path.isfile(path):
            raise InputError(f"{path} not found")
    with open(args.memory_list) as stream:
        lef_files += [row["lef"] for row in csv.DictReader(stream, delimiter="\t")]

    with open(report_path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise InputError(f"{report_path}: no figures {missing}")
    power = figures["power_mw"]
    macro = figures["macro_power_mw"]
    logic = power - macro
    instances = read_instances(instances_path)
    estimates = macro_estimates(args.config)

    # THE COMMAND'S FIGURES
    out = []
    window = figures.get("workload_ns")
    out.append(f"Power run {os.path.abspath(args.run)}: verdict '{report.get('verdict', '?')}', "
               f"workload window {window:.1f} ns\n")
    groups = ["clock", "sequential", "combinational", "macro", "pad"]
    group_sum = sum(figures[f"{group}_power_mw"] for group in groups)
    if abs(group_sum - power) > TOLERANCE_MW:
        raise InputError(f"the command's groups add up to {group_sum:.3f} mW, not power_mw {power:.3f}")
    rows = [f"{group:16} {mw(figures[f'{group}_power_mw'])} {100 * figures[f'{group}_power_mw'] / power:6.1f}%"
            for group in groups]
    out.append(table("The command's groups (mW)", f"{'group':16} {'mW':>8} {'share':>7}", rows,
                     f"{'power_mw':16} {mw(power)}"))
    kinds = ["internal", "switching", "leakage"]
    kind_sum = sum(figures[f"{kind}_power_mw"] for kind in kinds)
    counted = collections.Counter(cell for cell, values in instances.values())
    estimate = 0.0
    for master, value in estimates.items():
        estimate += counted.get(master, 0) * value
    rows = [f"{kind:16} {mw(figures[f'{kind}_power_mw'])}" for kind in kinds]
    rows.append(f"{'macro estimate':16} {mw(estimate)}   ({', '.join(f'{counted.get(m, 0)} x {v} mW {m}' for m, v in estimates.items())})")
    if abs(kind_sum + estimate - power) > TOLERANCE_MW:
        raise InputError(f"the command's kinds and the macro estimate add up to {kind_sum + estimate:.3f} mW, "
                         f"not power_mw {power:.3f}")
    out.append(table("The command's kinds (mW); the macro estimate has no kind", f"{'kind':16} {'mW':>8}", rows,
                     f"{'power_mw':16} {mw(power)}"))
    out.append(f"logic_power_mw (power_mw less macro_power_mw): {logic:.3f} mW\n")

    instance_sum = sum(values[3] for cell, values in instances.values())
    if abs(instance_sum + estimate - power) > TOLERANCE_MW:
        raise InputError(f"power/instances.tsv adds up to {instance_sum:.3f} mW and the macro estimate to "
                         f"{estimate:.3f} mW, not power_mw {power:.3f}")

    # THE LAYOUT: CELLS, NETS, PLACES
    lef = floorplan.read_lef(lef_files)
    design = floorplan.read_def(args.def_file)
    nets = floorplan.read_nets(args.def_file, "NETS")
    # The DEF escapes brackets in names; the run's table does not.
    components = {name.replace("\\", ""): value for name, value in design["components"].items()}
    for record in nets.values():
        record["connections"] = [(instance.replace("\\", ""), pin) for instance, pin in record["connections"]]
    unknown = sorted(set(instances) ^ set(components))
    if unknown:
        raise InputError(f"{len(unknown)} instances differ between the run and the DEF, such as {unknown[:3]}")
    port_direction = {name: pins[0]["direction"] for name, pins in design["pins"].items()}

    def direction(instance, pin):
        if instance == "PIN":
            value = port_direction.get(pin)
            if value is None:
                raise InputError(f"port {pin} is not in the DEF's PINS")
            return "OUTPUT" if value == "INPUT" else "INPUT"      # a port drives the net that it feeds
        master = lef.get(components[instance]["master"])
        if master is None or pin not in master["pins"]:
            raise InputError(f"no LEF pin {pin} of {components[instance]['master']}")
        return master["pins"][pin]

    driver_of = {}
    sinks_of = {}
    inputs_of = collections.defaultdict(list)      # instance -> [(pin, net)]
    for net, record in nets.items():
        sinks = []
        for instance, pin in record["connections"]:
            if direction(instance, pin) == "OUTPUT":
                driver_of[net] = (instance, pin)
            else:
                sinks.append((instance, pin))
                if instance != "PIN":
                    inputs_of[instance].append((pin, net))
        sinks_of[net] = sinks
    outputs_of = collections.defaultdict(list)
    for net, (instance, pin) in driver_of.items():
        if instance != "PIN":
            outputs_of[instance].append(net)

    # KINDS OF CELL
    kind = {}
    for name, component in components.items():
        master = component["master"]
        if lef[master]["class"].startswith("BLOCK"):
            kind[name] = "macros"
        elif FILL.match(master):
            kind[name] = "taps and fill"
        elif CLOCK_GATE.match(master):
            kind[name] = "clock gates"
        elif REGISTER.match(master):
            kind[name] = "registers"
        elif name.startswith("hold"):
            kind[name] = "hold buffers"
        else:
            kind[name] = "combinational"
    # The clock tree: buffers and inverters reached from the clock ports through buffers,
    # inverters and clock gates.
    stack = [pin_net for pin_net, record in nets.items()
             if any(instance == "PIN" and pin in CLOCK_PORTS for instance, pin in record["connections"])]
    seen = set(stack)
    while stack:
        net = stack.pop()
        for instance, pin in sinks_of.get(net, []):
            if instance == "PIN":
                continue
            master = components[instance]["master"]
            follow = False
            if BUFFER.match(master) and kind[instance] in ("combinational", "hold buffers"):
                kind[instance] = "clock tree"
                follow = True
            elif CLOCK_GATE.match(master) and pin == "CLK":
                follow = True
            for next_net in (outputs_of[instance] if follow else []):
                if next_net not in seen:
                    seen.add(next_net)
                    stack.append(next_net)

    kinds_order = ["macros", "clock tree", "clock gates", "registers", "hold buffers", "combinational",
                   "taps and fill"]
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in instances.items():
        entry = by_kind[kind[name]]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
    rows = []
    for name in kinds_order:
        count, internal, switching, leakage, total = by_kind[name]
        share = f"{100 * total / logic:6.1f}%" if name != "macros" else "      -"
        rows.append(f"{name:16} {count:7d} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(total)} {share}")
    rows.append(f"{'macro estimate':16} {'':7} {'':8} {'':8} {'':8} {mw(estimate)}       -")
    out.append(table("Instances by kind (mW; share of the logic)",
                     f"{'kind':16} {'cells':>7} {'internal':>8} {'switch':>8} {'leakage':>8} {'total':>8} {'share':>7}",
                     rows, f"{'total':16} {len(instances):7d} {'':8} {'':8} {'':8} {mw(instance_sum + estimate)}"))
    logic_sum = sum(values[3] for name, (cell, values) in instances.items() if kind[name] != "macros")
    if abs(logic_sum - logic) > TOLERANCE_MW:
        raise InputError(f"the logic's instances add up to {logic_sum:.3f} mW, not {logic:.3f}")
    vt = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, values) in instances.items():
        if kind[name] in ("macros", "taps and fill"):
            continue
        flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(cell.rsplit("_", 1)[-1], "other")
        vt[flavour][0] += 1
        vt[flavour][1] += values[3]
        vt[flavour][2] += values[2]
    rows = [f"{name:16} {count:7d} {mw(total)} {mw(leakage)}" for name, (count, total, leakage) in sorted(vt.items())]
    out.append(table("Logic cells by threshold voltage (mW)", f"{'flavour':16} {'cells':>7} {'total':>8} {'leakage':>8}",
                     rows))

    # REGISTER GROUPS THROUGH THE FAN-IN CONES
    # Sinks: each register's and clock gate's data pins, each macro's inputs and each output port.
    # Scan data and scan enable pins form a sink of their own.
    sink_groups = collections.defaultdict(list)     # group -> [net]
    group_of_register = {}
    for name in components:
        if kind[name] in ("registers", "clock gates", "macros"):
            if kind[name] == "registers":
                group = register_group(name)
                group_of_register[name] = group
            elif kind[name] == "clock gates":
                group = unit_of(unit_of(register_group(name))) + ".(clock-gate enables)"
            else:
                group = unit_of(unit_of(register_group(name))) + ".(memory inputs)"
            for pin, net in inputs_of[name]:
                if pin in CLOCK_PINS:
                    continue
                sink_groups["(scan chains and scan enable)" if pin in SCAN_PINS else group].append(net)
    for net, sinks in sinks_of.items():
        for instance, pin in sinks:
            if instance == "PIN":
                sink_groups["(output ports)"].append(net)

    cone_groups = collections.defaultdict(set)      # combinational or hold instance -> groups
    for group, start in sink_groups.items():
        stack = list(set(start))
        seen = set(stack)
        while stack:
            net = stack.pop()
            driver = driver_of.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            instance = driver[0]
            if kind[instance] not in ("combinational", "hold buffers"):
                continue
            if group in cone_groups[instance]:
                continue
            cone_groups[instance].add(group)
            for pin, input_net in inputs_of[instance]:
                if input_net not in seen:
                    seen.add(input_net)
                    stack.append(input_net)

    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])   # registers, register mW, cone mW, cone cells
    unreached = [0, 0.0]
    shares = {}
    for name, (cell, values) in instances.items():
        if kind[name] == "registers":
            entry = by_group[group_of_register[name]]
            entry[0] += 1
            entry[1] += values[3]
        elif kind[name] == "combinational":
            groups_here = cone_groups.get(name)
            if not groups_here:
                unreached[0] += 1
                unreached[1] += values[3]
                continue
            share = values[3] / len(groups_here)
            shares[name] = sorted(groups_here)
            for group in groups_here:
                by_group[group][2] += share
                by_group[group][3] += 1
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for group, (registers, register_mw, cone_mw, cells) in by_group.items():
        unit = group if group.startswith("(") else unit_of(group)
        unit = re.sub(r"\.\(.*\)$", "", unit) if not unit.startswith("(") else unit
        by_unit[unit][0] += registers
        by_unit[unit][1] += register_mw
        by_unit[unit][2] += cone_mw
    other = {name: by_kind[name][4] for name in ("clock tree", "clock gates", "hold buffers", "taps and fill")}
    grouped_total = sum(entry[1] + entry[2] for entry in by_unit.values())
    check = grouped_total + unreached[1] + sum(other.values())
    if abs(check - logic) > TOLERANCE_MW:
        raise InputError(f"the register groups add up to {check:.3f} mW, not the logic's {logic:.3f}")
    rows = []
    for unit, (registers, register_mw, cone_mw) in sorted(by_unit.items(), key=lambda item: -(item[1][1] + item[1][2])):
        rows.append(f"{unit:36} {registers:6d} {mw(register_mw)} {mw(cone_mw)} {mw(register_mw + cone_mw)} "
                    f"{100 * (register_mw + cone_mw) / logic:6.1f}%")
    for name in ("clock tree", "clock gates", "hold buffers"):
        rows.append(f"{'(' + name + ')':36} {'':6} {'':8} {'':8} {mw(other[name])} {100 * other[name] / logic:6.1f}%")
    rows.append(f"{'(cells that reach no sink)':36} {'':6} {'':8} {mw(unreached[1])} {mw(unreached[1])} "
                f"{100 * unreached[1] / logic:6.1f}%")
    out.append(table("Logic by unit: its registers and its share of the combinational fan-in cones (mW)",
                     f"{'unit':36} {'regs':>6} {'regs':>8} {'cones':>8} {'total':>8} {'share':>7}", rows,
                     f"{'logic':36} {'':6} {'':8} {'':8} {mw(check)}"))
    rows = []
    ranked = sorted(by_group.items(), key=lambda item: -(item[1][1] + item[1][2]))
    for group, (registers, register_mw, cone_mw, cells) in ranked[:args.top]:
        rows.append(f"{group:52} {registers:5d} {mw(register_mw)} {cells:6d} {mw(cone_mw)} {mw(register_mw + cone_mw)}")
    out.append(table(f"The {args.top} register groups with the most power (mW)",
                     f"{'register group':52} {'regs':>5} {'regs':>8} {'cells':>6} {'cone':>8} {'total':>8}", rows))

    # PLACEMENT REGIONS
    core_x0, core_y0, core_width, core_height, bank_boxes, bank_height = region_budget.bank_layout(design, lef)
    regions = region_budget.regions_of(core_width, core_height, bank_boxes, bank_height, args.halo)
    units = design["units"]
    region_of = {}
    by_region = collections.defaultdict(lambda: collections.defaultdict(float))
    columns = ["clock tree", "clock gates", "registers", "hold buffers", "combinational"]
    for name, (cell, values) in instances.items():
        if kind[name] in ("macros", "taps and fill"):
            continue
        component = components[name]
        if component["location"] is None:
            raise InputError(f"{name} is not placed")
        width, height = lef[component["master"]]["size"]
        x = component["location"][0] / units - core_x0 + width / 2
        y = component["location"][1] / units - core_y0 + height / 2
        for region in regions:
            if region[1] <= x < region[3] and region[2] <= y < region[4]:
                place = region[0]
                break
        else:
            place = "(halos)"
        region_of[name] = place
        by_region[place][kind[name]] += values[3]
    rows = []
    region_total = 0.0
    for place in [region[0] for region in regions] + ["(halos)"]:
        if place not in by_region:
            continue
        values = by_region[place]
        total = sum(values.values())
        region_total += total
        area = region_budget.area(next((r for r in regions if r[0] == place), (None, 0, 0, 0, 0)))
        rows.append(f"{place:18} {area:7.0f} " + " ".join(mw(values[column]) for column in columns) +
                    f" {mw(total)} {100 * total / logic:6.1f}%")
    if abs(region_total - logic) > TOLERANCE_MW:
        raise InputError(f"the regions add up to {region_total:.3f} mW, not the logic's {logic:.3f}")
    out.append(table("Logic by placement region (mW)",
                     f"{'region':18} {'um2':>7} " + " ".join(f"{column[:8]:>8}" for column in columns) +
                     f" {'total':>8} {'share':>7}", rows, f"{'logic':18} {'':7} " + " " * 45 + f"{mw(region_total)}"))

    # CLOCK TREE AND HOLD BUFFERS
    rows = []
    by_master = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, values) in instances.items():
        if kind[name] == "clock tree":
            by_master[cell][0] += 1
            by_master[cell][1] += values[3]
    for cell, (count, total) in sorted(by_master.items(), key=lambda item: -item[1][1]):
        rows.append(f"{cell:28} {count:6d} {mw(total)}")
    clock_sinks = collections.Counter()
    for name in components:
        if kind[name] == "clock tree":
            for net in outputs_of[name]:
                for instance, pin in sinks_of[net]:
                    if instance != "PIN" and kind[instance] != "clock tree":
                        clock_sinks[kind[instance]] += 1
    out.append(table("Clock tree by cell (mW); its leaf sinks: " +
                     ", ".join(f"{count} {name}" for name, count in sorted(clock_sinks.items())),
                     f"{'cell':28} {'cells':>6} {'total':>8}", rows,
                     f"{'clock tree':28} {by_kind['clock tree'][0]:6d} {mw(by_kind['clock tree'][4])}"))

    def delayed_pin(name):
        """The pin at the end of a hold buffer's chain."""
        seen = set()
        while True:
            seen.add(name)
            ends = []
            for net in outputs_of[name]:
                ends += sinks_of[net]
            if len(ends) != 1:
                return "(several pins)"
            instance, pin = ends[0]
            if instance == "PIN":
                return "output port"
            if kind[instance] == "hold buffers" and instance not in seen:
                name = instance
                continue
            if kind[instance] == "registers":
                return f"register {pin}"
            if kind[instance] == "macros":
                return "macro " + BIT_INDEX.sub("", pin)
            return f"{kind[instance]} {pin}"

    by_end = collections.defaultdict(lambda: [0, 0.0])
    by_hold_master = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, values) in instances.items():
        if kind[name] == "hold buffers":
            end = delayed_pin(name)
            by_end[end][0] += 1
            by_end[end][1] += values[3]
            by_hold_master[cell][0] += 1
            by_hold_master[cell][1] += values[3]
    rows = [f"{end:28} {count:6d} {mw(total)}" for end, (count, total) in sorted(by_end.items(), key=lambda i: -i[1][0])]
    rows += [f"{cell:28} {count:6d} {mw(total)}" for cell, (count, total) in sorted(by_hold_master.items())]
    out.append(table("Hold buffers by the pin that they delay, and by cell (mW)",
                     f"{'pin or cell':28} {'cells':>6} {'total':>8}", rows,
                     f"{'hold buffers':28} {by_kind['hold buffers'][0]:6d} {mw(by_kind['hold buffers'][4])}"))

    text = "\n".join(out)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    print(text, end="")
    if args.tsv:
        with open(args.tsv, "w") as stream:
            stream.write("instance\tcell\tkind\tregion\tgroups\ttotal_mw\n")
            for name, (cell, values) in sorted(instances.items()):
                stream.write(f"{name}\t{cell}\t{kind[name]}\t{region_of.get(name, '')}\t"
                             f"{';'.join(shares.get(name, [group_of_register.get(name, '')]))}\t{values[3]:.6f}\n")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
