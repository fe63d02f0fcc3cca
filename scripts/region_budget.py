#!/usr/bin/env python3
"""Area budget of the floorplan's regions.

Reads a placed or routed DEF, finds the four banks from their macros, and splits the core into
the north band (above the banks' halos), each bank's channel (between its two macro columns) and
the gaps beside and between the banks. For each region it gives the free area (rows outside the
macro halos), the area of the standard cells placed there (taps and fill apart) and the density
that these give. With --core it applies the same cell areas to another outline, with the banks
placed as the floorplan places them (--outer-gap from the core's edges, equal gaps between), and
prints the density that each region would then have.
"""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

BANK_KEYS = floorplan.BANK_ORDER
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def regions_of(core_width, core_height, bank_boxes, bank_height, halo):
    """Regions as (name, x0, y0, x1, y1, blocked) in um from the core's south-west corner.
    bank_boxes: per bank (west column x0, x1, east column x0, x1)."""
    regions = []
    top = bank_height + halo
    regions.append(("north band", 0.0, top, core_width, core_height))
    edges = [0.0]
    for index, (wx0, wx1, ex0, ex1) in enumerate(bank_boxes):
        regions.append((f"bank {index} channel", wx1 + halo, 0.0, ex0 - halo, top))
        edges += [wx0 - halo, ex1 + halo]
    edges.append(core_width)
    names = ["west gap", "gap 0-1", "gap 1-2 (middle)", "gap 2-3", "east gap"]
    for index, name in enumerate(names):
        regions.append((name, edges[2 * index], 0.0, edges[2 * index + 1], top))
    return regions


def bank_layout(design, lef):
    """The core's origin and size and the banks' column edges (from the core's west edge) and height, in um."""
    units = design["units"]
    core_x0 = min(row[0] for row in design["rows"]) / units
    core_y0 = min(row[1] for row in design["rows"]) / units
    core_x1 = max(row[2] for row in design["rows"]) / units
    core_y1 = (max(row[1] for row in design["rows"]) / units) + floorplan.lef_site_height(lef)
    banks = {}
    for name, component in design["components"].items():
        match = floorplan.MACRO_NAME.match(name)
        if match:
            box = [value / units for value in floorplan.macro_box(component, lef, units)]
            banks.setdefault((match.group(1), match.group(2)), []).append((int(match.group(3)), box))
    if sorted(banks) != sorted(BANK_KEYS) or any(len(rams) != 6 for rams in banks.values()):
        raise SystemExit("error: the DEF does not hold four banks of six macros")
    bank_boxes = []
    bank_height = 0.0
    for key in BANK_KEYS:
        rams = banks[key]
        west = [box for ram, box in rams if ram < 3]
        east = [box for ram, box in rams if ram >= 3]
        bank_boxes.append((min(b[0] for b in west) - core_x0, max(b[2] for b in west) - core_x0,
                           min(b[0] for b in east) - core_x0, max(b[2] for b in east) - core_x0))
        bank_height = max(bank_height, max(b[3] for b in west + east) - core_y0)
    return core_x0, core_y0, core_x1 - core_x0, core_y1 - core_y0, bank_boxes, bank_height


def area(box):
    return max(0.0, box[3] - box[1]) * max(0.0, box[4] - box[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--memory-list", default="build/memories/memory_list.tsv")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--halo", type=float, default=1.08)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="another core, in um")
    parser.add_argument("--outer-gap", type=float, help="outer banks' distance from the core's edges; else equal gaps")
    parser.add_argument("--grow", type=float, default=1.0, help="factor on the cell area for the other core")
    args = parser.parse_args()

    lef_files = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
                 for flavour in floorplan.FLAVOURS]
    with open(args.memory_list) as stream:
        lef_files += [row["lef"] for row in csv.DictReader(stream, delimiter="\t") if row["name"] == "fakeram7_128x64"]
    for path in [args.def_file] + lef_files:
        if not os.path.isfile(path):
            raise SystemExit(f"error: {path} not found")
    lef = floorplan.read_lef(lef_files)
    design = floorplan.read_def(args.def_file)
    units = design["units"]
    core_x0, core_y0, core_width, core_height, bank_boxes, bank_height = bank_layout(design, lef)
    regions = regions_of(core_width, core_height, bank_boxes, bank_height, args.halo)

    cells = {region[0]: 0.0 for region in regions}
    taps = {region[0]: 0.0 for region in regions}
    outside = 0.0
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None:
            raise SystemExit(f"error: no LEF for {component['master']} ({name})")
        if master["class"].startswith("BLOCK") or FILL.match(component["master"]) or component["location"] is None:
            continue
        width, height = master["size"]
        x = component["location"][0] / units - core_x0 + width / 2
        y = component["location"][1] / units - core_y0 + height / 2
        for region in regions:
            if region[1] <= x < region[3] and region[2] <= y < region[4]:
                (taps if TAP.match(component["master"]) else cells)[region[0]] += width * height
                break
        else:
            outside += width * height

    total = sum(cells.values())
    print(f"{args.def_file}: core {core_width:.3f} x {core_height:.3f} um, banks {bank_height:.2f} um high, "
          f"standard cells {total + outside:.0f} um2 (taps and fill apart)")
    if outside:
        print(f"  {outside:.1f} um2 of cells lie in no region (in a halo)")
    print(f"{'region':18} {'size um':>15} {'area um2':>9} {'cells um2':>9} {'taps':>6} {'density':>7}")
    for region in regions:
        name = region[0]
        free = area(region)
        print(f"{name:18} {region[3] - region[1]:6.2f} x {region[4] - region[2]:6.2f} {free:9.0f} "
              f"{cells[name]:9.0f} {taps[name]:6.0f} {100 * (cells[name] + taps[name]) / free if free else 0:6.1f}%")

    if args.core:
        new_width, new_height = args.core
        width = bank_boxes[0][1] - bank_boxes[0][0]
        channel = bank_boxes[0][2] - bank_boxes[0][1]
        bank_width = 2 * width + channel
        outer = (new_width - 4 * bank_width) / 5 if args.outer_gap is None else args.outer_gap
        inner = (new_width - 4 * bank_width - 2 * outer) / 3
        planned = []
        for index in range(4):
            x = outer + index * (bank_width + inner)
            planned.append((x, x + width, x + width + channel, x + bank_width))
        new_regions = regions_of(new_width, new_height, planned, bank_height, args.halo)
        print(f"\ncore {new_width:.3f} x {new_height:.3f} um, outer gaps {outer:.3f} um, gaps between banks {inner:.3f} um, "
              f"cell area x {args.grow:.3f}; a gap's cells beyond its old density go to the north band")
        print(f"{'region':18} {'size um':>15} {'area um2':>9} {'cells um2':>9} {'density':>7}")
        moved = 0.0
        budget = {}
        for old, new in zip(regions, new_regions):
            name = old[0]
            load = (cells[name] + taps[name]) * args.grow
            if name.startswith(("west", "east", "gap")):
                limit = area(new) * (cells[name] + taps[name]) / area(old) if area(old) else 0.0
                moved += max(0.0, load - limit * args.grow)
                load = min(load, limit * args.grow)
            budget[name] = load
        budget["north band"] += moved
        for region in new_regions:
            name = region[0]
            free = area(region)
            print(f"{name:18} {region[3] - region[1]:6.2f} x {region[4] - region[2]:6.2f} {free:9.0f} "
                  f"{budget[name]:9.0f} {100 * budget[name] / free if free else 0:6.1f}%")
        print(f"  {moved:.0f} um2 moved from the gaps to the north band")


if __name__ == "__main__":
    main()
