#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}


def fail(message):
    sys.exit(f"handoff_lef: {message}")


# LEF
def read_lef(path):
    lines = path.read_text().splitlines()
    size = None
    pins = {}
    obstructions = []
    obs_span = None
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and not in_obs:
            pin = words[1]
            pins[pin] = {"use": None, "shapes": []}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
            obs_span = [number, None]
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
            obs_span[1] = number
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.append({"layer": layer, "rects": [], "lines": [number]})
        elif words[0] == "RECT":
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            if in_obs:
                obstructions[-1]["rects"].append(rect)
                obstructions[-1]["lines"].append(number)
            elif pin:
                pins[pin]["shapes"].append((layer, rect))
        elif words[0] in {"POLYGON", "PATH"} and (in_obs or pin):
            fail(f"{path}:{number + 1}: {words[0]} is not expected in the abstract")
    if size is None:
        fail(f"{path}: no SIZE")
    if obs_span is None or obs_span[1] is None:
        fail(f"{path}: no complete OBS section")
    return lines, size, pins, obstructions


# DEF
def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in the DEF")
    return match.group(1)


def via_shapes(vias_text, layer):
    """Each via's shape on the layer, relative to its origin, or None where it has none."""
    shapes = {}
    for statement in vias_text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        if "VIARULE" in words:
            values = {words[index]: words[index + 1:index + 5] for index in range(len(words))
                      if words[index] in {"CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "LAYERS"}}
            bottom, _, top = values["LAYERS"][:3]
            cut_x, cut_y = (int(value) for value in values["CUTSIZE"][:2])
            space_x, space_y = (int(value) for value in values["CUTSPACING"][:2])
            rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"])[:2])
            enclosure = [int(value) for value in values["ENCLOSURE"][:4]]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            if layer == top:
                grow_x, grow_y = enclosure[2], enclosure[3]
            elif layer == bottom:
                grow_x, grow_y = enclosure[0], enclosure[1]
            else:
                shapes[name] = None
                continue
            shapes[name] = (-width // 2 - grow_x, -height // 2 - grow_y,
                            width // 2 + grow_x, height // 2 + grow_y)
        else:
            found = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not found:
                fail(f"via {name} has neither a rule nor rectangles")
            boxes = [tuple(int(value) for value in box[1:]) for box in found if box[0] == layer]
            shapes[name] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                            max(box[2] for box in boxes), max(box[3] for box in boxes)) if boxes else None
    return shapes


def special_shapes(text, layer):
    """Wires and vias of every special net on the layer, by net."""
    vias = via_shapes(def_section(text, "VIAS"), layer)
    wires = {}
    placed = {}
    for statement in def_section(text, "SPECIALNETS").split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = tokens[1]
        index = 2
        wire_layer = None
        width = 0
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token in {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}:
                wire_layer = tokens[index + 1]
                width = int(tokens[index + 2])
                previous = None
                index += 3
            elif token in {"RECT", "POLYGON"} and tokens[index - 1] == "+":
                if tokens[index + 1] == layer:
                    fail(f"{net} has a {token} on {layer}, which this script does not read")
                index += 2
            elif token == "(" and wire_layer is None:
                index = tokens.index(")", index) + 1
            elif token == "(":
                x = tokens[index + 1]
                y = tokens[index + 2]
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                end = index + 3
                if tokens[end] != ")":
                    end += 1
                if previous is not None and wire_layer == layer:
                    half = width // 2
                    wires.setdefault(net, set()).add((min(previous[0], point[0]) - (half if previous[0] == point[0] else 0),
                                                      min(previous[1], point[1]) - (half if previous[1] == point[1] else 0),
                                                      max(previous[0], point[0]) + (half if previous[0] == point[0] else 0),
                                                      max(previous[1], point[1]) + (half if previous[1] == point[1] else 0)))
                previous = point
                index = end + 1
            elif wire_layer and previous is not None and re.match(r"^[A-Za-z]\w*$", token) and tokens[index - 1] == ")":
                if token not in vias:
                    fail(f"{net} uses via {token}, which the DEF does not define")
                if vias[token] is not None:
                    box = vias[token]
                    placed.setdefault(net, []).append((previous[0] + box[0], previous[1] + box[1],
                                                       previous[0] + box[2], previous[1] + box[3]))
                index += 1
            else:
                index += 1
    return wires, placed


def regular_layers(text):
    return set(re.findall(r"(?:ROUTED|NEW) (M\d+)\b", def_section(text, "NETS")))


def inside(box, rects):
    return any(rect[0] <= box[0] and rect[1] <= box[1] and box[2] <= rect[2] and box[3] <= rect[3] for rect in rects)


def main():
    parser = argparse.ArgumentParser(description="Hand-off abstract: the supply layer open over the block.")
    parser.add_argument("--lef", type=Path, required=True, help="the final stage's abstract")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the routed DEF")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--blocked", nargs="+", default=[f"M{index}" for index in range(1, 9)],
                        help="routing layers that stay blocked over the whole outline")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    lines, size, pins, obstructions = read_lef(args.lef)
    outline = (0, 0, round(size[0] * 1000), round(size[1] * 1000))
    findings = []

    # OBSTRUCTIONS
    for layer in args.blocked:
        rects = [rect for group in obstructions if group["layer"] == layer for rect in group["rects"]]
        if outline not in rects:
            findings.append(f"no obstruction over the whole outline on {layer}")
    dropped = [group for group in obstructions if group["layer"] == args.supply_layer]
    if not dropped:
        findings.append(f"no obstruction on {args.supply_layer} to take out")

    # SUPPLY PINS
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in SUPPLY_USES}
    if sorted(supplies) != ["VDD", "VSS"]:
        findings.append(f"supply pins are {sorted(supplies)}, expected VDD and VSS")
    for name, pin in pins.items():
        layers = {layer for layer, _ in pin["shapes"]}
        if name in supplies and layers != {args.supply_layer}:
            findings.append(f"{name} has shapes on {sorted(layers)}, expected {args.supply_layer} only")
        if name not in supplies and args.supply_layer in layers:
            findings.append(f"signal pin {name} stands on {args.supply_layer}")

    # AGAINST THE ROUTED DEF
    # The supply pins must be exactly the block's own wires on that layer, and every via
    # to it must land inside them, or the chip top could route over a shape of the block.
    text = args.def_file.read_text()
    wires, placed = special_shapes(text, args.supply_layer)
    for name, pin in supplies.items():
        expected = {rect for _, rect in pin["shapes"]}
        found = wires.get(name, set())
        if found != expected:
            findings.append(f"{name}: {len(expected)} pin shapes on {args.supply_layer}, {len(found)} wires in the DEF, "
                            f"{len(found ^ expected)} differ")
        outside = [box for box in placed.get(name, []) if not inside(box, expected)]
        if outside:
            findings.append(f"{name}: {len(outside)} vias reach {args.supply_layer} outside its pins")
    for net in sorted(set(wires) | set(placed)):
        if net not in supplies:
            findings.append(f"special net {net} has shapes on {args.supply_layer}")
    if args.supply_layer in regular_layers(text):
        findings.append(f"signal routing on {args.supply_layer}")

    if findings:
        for finding in findings:
            print(f"handoff_lef: {finding}", file=sys.stderr)
        sys.exit(1)

    # WRITE
    skip = {number for group in dropped for number in group["lines"]}
    args.out.write_text("\n".join(line for number, line in enumerate(lines) if number not in skip) + "\n")
    shapes = sum(len(pin["shapes"]) for pin in supplies.values())
    vias = sum(len(boxes) for boxes in placed.values())
    print(f"handoff_lef: {args.out}: {' '.join(args.blocked)} blocked, {args.supply_layer} open but for "
          f"{shapes} supply pin shapes ({vias} vias inside them)")


if __name__ == "__main__":
    main()
