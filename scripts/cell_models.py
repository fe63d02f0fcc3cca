#!/usr/bin/env python3
"""Writes Verilog models of the kit's cells that a netlist uses, from the typical Liberty."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_check import CELL_NAME, CheckError, read_cells, verilog_model  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--model", type=Path, action="append", default=[], help="own models, left out here")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    instances = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M)
    modelled = set()
    for model in args.model:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    connected = {master for master, pins in instances if CELL_NAME.match(master) and pins.strip()}
    physical = {master for master, pins in instances if CELL_NAME.match(master) and not pins.strip()} - connected
    connected -= modelled
    if not connected:
        sys.exit(f"cell_models: no kit cell in {args.netlist}")
    try:
        cells = read_cells(sorted(connected))
        models = [verilog_model(cells[name]) for name in sorted(connected)]
    except CheckError as error:
        sys.exit(f"cell_models: {error}")
    models += [f"module {name};\nendmodule" for name in sorted(physical)]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("`timescale 1ns/1ps\n" + "\n\n".join(models) + "\n")
    print(f"cell_models: {len(connected)} cell types and {len(physical)} empty ones for {args.netlist}")


if __name__ == "__main__":
    main()
