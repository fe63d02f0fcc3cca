#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

SHOWN = 20
IMPLANT = re.compile(r"^S?[LR]?VT[NP]$")
PIN_ATTRIBUTES = ("DIRECTION", "USE", "SHAPE")
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}


class LefError(Exception):
    pass


def numbers(words, count, where):
    if len(words) != count:
        raise LefError(f"{where}: expected {count} numbers")
    try:
        values = tuple(Decimal(word) for word in words)
    except InvalidOperation:
        values = ()
    if not values or not all(value.is_finite() for value in values):
        raise LefError(f"{where}: not a number")
    return values


def text(values):
    return " ".join(format(value.normalize(), "f") for value in values)


def read_lef(path):
    macros = []
    macro = pin = port = layer = None
    in_obs = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"line {number}"
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[-1] == ";":
            words = words[:-1]
        keyword = words[0]

        # PORT
        if port is not None:
            if words == ["END"]:
                pin["ports"].append(tuple(sorted(port)))
                port = None
            elif keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif keyword == "RECT" and layer:
                mask = ()
                if words[1:2] == ["MASK"] and len(words) > 2:
                    mask = ("MASK", words[2])
                    words = words[2:]
                port.append((layer, mask, numbers(words[1:], 4, where)))
            else:
                raise LefError(f"{where}: unexpected in PIN {pin['name']}: {line.strip()}")

        # PIN
        elif pin is not None:
            if keyword == "PORT" and len(words) == 1:
                port = []
                layer = None
            elif keyword in PIN_ATTRIBUTES and len(words) > 1:
                pin[keyword] = " ".join(words[1:])
            elif words == ["END", pin["name"]]:
                if not any(pin["ports"]):
                    raise LefError(f"{where}: PIN {pin['name']} has no shapes")
                pin = None
            else:
                raise LefError(f"{where}: unexpected in PIN {pin['name']}: {line.strip()}")

        # OBSTRUCTIONS
        elif in_obs:
            if words == ["END"]:
                in_obs = False
            elif keyword == "LAYER" and len(words) >= 2:
                macro["obs"].add(words[1])
            elif keyword not in {"RECT", "POLYGON", "VIA", "PATH"}:
                raise LefError(f"{where}: unexpected in OBS: {line.strip()}")

        # MACRO
        elif macro is not None:
            if keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise LefError(f"{where}: PIN {words[1]} given twice")
                pin = {"name": words[1], "ports": []}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{where}: SIZE is not 'SIZE x BY y'")
                macro["size"] = numbers(words[1:4:2], 2, where)
            elif keyword == "ORIGIN":
                macro["origin"] = numbers(words[1:], 2, where)
            elif words == ["END", macro["name"]]:
                macros.append(macro)
                macro = None
            elif keyword not in MACRO_SKIPPED:
                raise LefError(f"{where}: unexpected in MACRO {macro['name']}: {line.strip()}")
        elif keyword == "MACRO" and len(words) == 2:
            macro = {"name": words[1], "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}, "obs": set()}

    if macro is not None or pin is not None or in_obs:
        raise LefError("file ends inside a MACRO")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} MACROs, expected one")
    macro = macros[0]
    if macro["size"] is None:
        raise LefError(f"MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"MACRO {macro['name']} has no PIN")
    return macro


def size_text(size):
    return f"{text(size[:1])} by {text(size[1:])}"


def shape_text(shape):
    layer, mask, rect = shape
    return " ".join([layer, "RECT", *mask, text(rect)])


def compare(reference, candidate):
    differences = []
    if reference["name"] != candidate["name"]:
        differences.append(f"MACRO {candidate['name']}, reference {reference['name']}")
    if reference["size"] != candidate["size"]:
        differences.append(f"SIZE {size_text(candidate['size'])}, reference {size_text(reference['size'])}")
    if reference["origin"] != candidate["origin"]:
        differences.append(f"ORIGIN {text(candidate['origin'])}, reference {text(reference['origin'])}")

    # PINS
    for name in sorted(reference["pins"].keys() - candidate["pins"].keys()):
        differences.append(f"PIN {name} only in the reference")
    for name in sorted(candidate["pins"].keys() - reference["pins"].keys()):
        differences.append(f"PIN {name} only in the candidate")
    for name in sorted(reference["pins"].keys() & candidate["pins"].keys()):
        old = reference["pins"][name]
        new = candidate["pins"][name]
        for attribute in PIN_ATTRIBUTES:
            if old.get(attribute) != new.get(attribute):
                differences.append(f"PIN {name} {attribute} {new.get(attribute)}, reference {old.get(attribute)}")
        old_shapes = Counter(shape for port in old["ports"] for shape in port)
        new_shapes = Counter(shape for port in new["ports"] for shape in port)
        for shape in sorted(old_shapes - new_shapes):
            differences.append(f"PIN {name} {shape_text(shape)} only in the reference")
        for shape in sorted(new_shapes - old_shapes):
            differences.append(f"PIN {name} {shape_text(shape)} only in the candidate")
        if old_shapes == new_shapes and sorted(old["ports"]) != sorted(new["ports"]):
            differences.append(f"PIN {name} groups its shapes into {len(new['ports'])} PORTs, reference {len(old['ports'])}")

    # OBSTRUCTIONS
    # Implant obstructions follow the threshold flavours that a grade uses and bind nothing
    # at the chip top, so only the metal and cut layers must match.
    for layer in sorted(reference["obs"] - candidate["obs"]):
        if not IMPLANT.match(layer):
            differences.append(f"OBS on {layer} only in the reference")
    for layer in sorted(candidate["obs"] - reference["obs"]):
        if not IMPLANT.match(layer):
            differences.append(f"OBS on {layer} only in the candidate")
    return differences


# NEW OUTLINE
# An abstract of another tile may differ from the reference in its outline and its pins'
# positions alone. Each signal pin keeps its attributes, its layer and shape size and its edge,
# the pins of each edge keep their order, the supply pins keep their attributes and layers, and
# the metal obstructions keep their layers.
def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    touching = [name for name, test in (("south", y0 == 0), ("north", y1 == height), ("west", x0 == 0),
                                        ("east", x1 == width)) if test]
    return touching[0] if len(touching) == 1 else None


def signal_shapes(pin):
    return sorted(shape for port in pin["ports"] for shape in port)


def compare_moved(reference, candidate):
    differences = []
    if reference["name"] != candidate["name"]:
        differences.append(f"MACRO {candidate['name']}, reference {reference['name']}")
    if reference["origin"] != candidate["origin"]:
        differences.append(f"ORIGIN {text(candidate['origin'])}, reference {text(reference['origin'])}")
    for name in sorted(reference["pins"].keys() - candidate["pins"].keys()):
        differences.append(f"PIN {name} only in the reference")
    for name in sorted(candidate["pins"].keys() - reference["pins"].keys()):
        differences.append(f"PIN {name} only in the candidate")
    order = {"reference": {}, "candidate": {}}
    moved = 0
    for name in sorted(reference["pins"].keys() & candidate["pins"].keys()):
        old = reference["pins"][name]
        new = candidate["pins"][name]
        for attribute in PIN_ATTRIBUTES:
            if old.get(attribute) != new.get(attribute):
                differences.append(f"PIN {name} {attribute} {new.get(attribute)}, reference {old.get(attribute)}")
        old_shapes = signal_shapes(old)
        new_shapes = signal_shapes(new)
        if old.get("USE") in ("POWER", "GROUND"):
            if {shape[0] for shape in old_shapes} != {shape[0] for shape in new_shapes}:
                differences.append(f"PIN {name} on {sorted({shape[0] for shape in new_shapes})}, "
                                   f"reference {sorted({shape[0] for shape in old_shapes})}")
            continue
        if len(old_shapes) != 1 or len(new_shapes) != 1:
            differences.append(f"PIN {name} has {len(new_shapes)} shapes, reference {len(old_shapes)}; one expected")
            continue
        for label, macro, (layer, mask, rect) in (("reference", reference, old_shapes[0]),
                                                  ("candidate", candidate, new_shapes[0])):
            edge = edge_of(rect, macro["size"])
            if edge is None:
                differences.append(f"PIN {name} {layer} RECT {text(rect)} lies on no single edge of the {label}")
                continue
            position = rect[0] if edge in ("north", "south") else rect[1]
            order[label].setdefault(edge, []).append((position, name))
        old_layer, old_mask, old_rect = old_shapes[0]
        new_layer, new_mask, new_rect = new_shapes[0]
        if (old_layer, old_mask) != (new_layer, new_mask):
            differences.append(f"PIN {name} on {new_layer} {' '.join(new_mask)}, reference {old_layer} {' '.join(old_mask)}")
        if (old_rect[2] - old_rect[0], old_rect[3] - old_rect[1]) != (new_rect[2] - new_rect[0], new_rect[3] - new_rect[1]):
            differences.append(f"PIN {name} RECT {text(new_rect)} is not the size of the reference's {text(old_rect)}")
        moved += old_rect != new_rect
    old_edges = {edge: [name for _, name in sorted(pins)] for edge, pins in order["reference"].items()}
    new_edges = {edge: [name for _, name in sorted(pins)] for edge, pins in order["candidate"].items()}
    for edge in sorted(old_edges.keys() | new_edges.keys()):
        old_names = old_edges.get(edge, [])
        new_names = new_edges.get(edge, [])
        if set(old_names) != set(new_names):
            differences.append(f"{edge} edge holds {len(new_names)} pins, reference {len(old_names)}, "
                               f"such as {sorted(set(old_names) ^ set(new_names))[:3]}")
        elif old_names != new_names:
            first = next(index for index, pair in enumerate(zip(old_names, new_names)) if pair[0] != pair[1])
            differences.append(f"{edge} edge order differs from pin {first}: {new_names[first]}, reference {old_names[first]}")
    for layer in sorted((reference["obs"] ^ candidate["obs"])):
        if not IMPLANT.match(layer):
            side = "reference" if layer in reference["obs"] else "candidate"
            differences.append(f"OBS on {layer} only in the {side}")
    summary = (f"SIZE {size_text(candidate['size'])}, reference {size_text(reference['size'])}; {moved} signal pins moved, "
               + ", ".join(f"{len(names)} {edge}" for edge, names in sorted(new_edges.items())) + " in the reference's order")
    return differences, summary


def main():
    parser = argparse.ArgumentParser(description="Fails if a LEF abstract's outline, pins or metal obstruction layers differ from the reference.")
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    parser.add_argument("--new-outline", action="store_true",
                        help="allow another outline and pin positions, with pin names, layers, edges and order kept")
    args = parser.parse_args()

    macros = []
    for path in (args.reference, args.candidate):
        try:
            macros.append(read_lef(path))
        except (OSError, UnicodeDecodeError, LefError) as error:
            sys.exit(f"compare_lef: FAIL {path} can't be read ({error})")
    reference, candidate = macros

    if args.new_outline:
        differences, summary = compare_moved(reference, candidate)
        if not differences:
            print(f"compare_lef: ok {args.candidate} differs from {args.reference} only in outline and pin positions: {summary}")
            return
    else:
        differences = compare(reference, candidate)
    if not differences:
        shapes = sum(len(port) for pin in candidate["pins"].values() for port in pin["ports"])
        print(f"compare_lef: ok {args.candidate} matches {args.reference}: SIZE {size_text(candidate['size'])}, "
              f"{len(candidate['pins'])} pins with {shapes} shapes, OBS on {len(candidate['obs'])} layers")
        return

    count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
    print(f"compare_lef: FAIL {args.candidate} differs from {args.reference} ({count})")
    for difference in differences[:SHOWN]:
        print(f"  {difference}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")
    sys.exit(1)


if __name__ == "__main__":
    main()
