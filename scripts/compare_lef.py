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


def main():
    parser = argparse.ArgumentParser(description="Fails if a LEF abstract's outline, pins or metal obstruction layers differ from the reference.")
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    args = parser.parse_args()

    macros = []
    for path in (args.reference, args.candidate):
        try:
            macros.append(read_lef(path))
        except (OSError, UnicodeDecodeError, LefError) as error:
            sys.exit(f"compare_lef: FAIL {path} can't be read ({error})")
    reference, candidate = macros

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
