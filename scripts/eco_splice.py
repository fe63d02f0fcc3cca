#!/usr/bin/env python3
"""Copies the wiring of the changed nets from the rerouted scratch DEF into the patched DEF."""
import argparse
import re
import sys
from pathlib import Path


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name}\s+\d+\s*;", line)), None)
    if start is None:
        sys.exit(f"eco_splice: no {name} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def net_entries(lines, start, end):
    """Net name to (first line, last line) of its statement inside a NETS section."""
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            sys.exit(f"eco_splice: unexpected line {index + 1} in NETS: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def pins(entry):
    return " ".join(entry).split(" + ")[0].split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", type=Path, required=True)
    parser.add_argument("--rerouted", type=Path, required=True)
    parser.add_argument("--nets", type=Path, required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    patched = args.patched.read_text().split("\n")
    rerouted = args.rerouted.read_text().split("\n")
    names = [line.strip() for line in args.nets.read_text().split("\n") if line.strip()]
    if not names:
        sys.exit("eco_splice: no changed nets")

    # The scratch copy must define the same vias, or a spliced wire could name one that is missing.
    vias = section(patched, "VIAS")
    if patched[vias[0]:vias[1]] != rerouted[slice(*section(rerouted, "VIAS"))]:
        sys.exit("eco_splice: the rerouted DEF defines other vias than the patched one")

    start, end = section(patched, "NETS")
    entries = net_entries(patched, start, end)
    rerouted_entries = net_entries(rerouted, *section(rerouted, "NETS"))
    replacements = {}
    for name in names:
        if name not in entries or name not in rerouted_entries:
            sys.exit(f"eco_splice: net {name} is missing from a DEF")
        first, last = entries[name]
        if any("ROUTED" in line for line in patched[first:last + 1]):
            sys.exit(f"eco_splice: net {name} already has wiring in the patched DEF")
        new = rerouted[rerouted_entries[name][0]:rerouted_entries[name][1] + 1]
        if not any("ROUTED" in line for line in new):
            sys.exit(f"eco_splice: net {name} has no wiring in the rerouted DEF")
        if pins(new) != pins(patched[first:last + 1]):
            sys.exit(f"eco_splice: net {name} has other pins in the two DEFs")
        replacements[first] = (last, new)

    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, new = replacements[index]
            output.extend(new)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1
    args.out.write_text("\n".join(output))
    print(f"eco_splice: wiring of {len(names)} nets copied into {args.out}")


if __name__ == "__main__":
    main()
