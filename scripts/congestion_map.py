#!/usr/bin/env python3
"""Routing congestion map from the global router's route guides: a picture of track use and a summary."""
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
MACRO = "fakeram7_128x64"
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
DIRECTIONS = ("HORIZONTAL", "VERTICAL")
HOT = 0.90                      # tile usage counted as hot in the summary
BANDS = ["under 50%", "50-80%", "80-100%", "over 100%"]
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
LEF_SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE"}

# usage against colour: dark, green, yellow, red
COLOUR_STOPS = [0.0, 0.5, 0.8, 1.0]
COLOURS = np.array([[16, 16, 56], [0, 165, 70], [240, 220, 0], [225, 25, 25]], dtype=float)
BLOCKED = (85, 85, 85)
MARGIN = 12                     # pixels around the panels
GAP = 16                        # pixels between panels
TITLE = 18                      # pixels above a panel for its title
LEGEND = 44                     # pixels below the panels for the colour bar


class InputError(Exception):
    pass


# LEF

def lef_blocks(path):
    """Top-level blocks of a LEF file as (kind, name, statements), each statement a list of words."""
    with open(path) as stream:
        text = "\n".join(line.split("#", 1)[0] for line in stream)
    # Quoted LEF58 properties hold rule text such as "PITCH 0.036 FIRSTLASTPITCH 0.045"; blank them
    # so that their words are not read as the layer's own statements.
    text = re.sub(r'"[^"]*"', '""', text)
    blocks = []
    block = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if block is None:
            if words[0] in LEF_BLOCKS and len(words) > 1:
                block = (words[0], words[1], [])
            elif words[0] in LEF_SECTIONS:
                block = (words[0], words[0], [])
            continue
        if words == ["END", block[1]]:
            blocks.append(block)
            block = None
        else:
            block[2].append(words)
    return blocks


def read_tech_lef(path):
    layers = {}
    for kind, name, statements in lef_blocks(path):
        if kind != "LAYER":
            continue
        layer = {"type": None, "direction": None, "pitch": None}
        for words in statements:
            if words[0] in ("TYPE", "DIRECTION") and len(words) > 1:
                layer[words[0].lower()] = words[1]
            elif words[0] == "PITCH":
                try:
                    values = [float(word) for word in words[1:] if word != ";"]
                    layer["pitch"] = (values[0], values[-1])    # x, y
                except (ValueError, IndexError):
                    raise InputError(f"{path}: cannot read the PITCH of layer {name}")
        layers[name] = layer
    if not layers:
        raise InputError(f"{path}: no LAYER blocks")
    return layers


def read_macro_lef(path, macro):
    for kind, name, statements in lef_blocks(path):
        if kind != "MACRO" or name != macro:
            continue
        size = None
        obstructed = []
        in_obstruction = False
        for words in statements:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words == ["OBS"]:
                in_obstruction = True
            elif words == ["END"]:
                in_obstruction = False
            elif in_obstruction and words[0] == "LAYER":
                obstructed.append(words[1])
        if size is None:
            raise InputError(f"{path}: macro {macro} has no SIZE")
        return size, obstructed
    raise InputError(f"{path}: no MACRO {macro}")


# DEF

def read_def(path, macro):
    """Units, die box, tracks and the macros' placements, reading no further than END COMPONENTS."""
    units = None
    die = None
    tracks = {}
    macros = []
    number = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                try:
                    units = int(words[3])
                except (ValueError, IndexError):
                    raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(points) < 4:
                    raise InputError(f"{path}:{number}: cannot read DIEAREA")
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "TRACKS":
                try:
                    axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                    names = words[words.index("LAYER") + 1:]
                    if axis not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP":
                        raise ValueError
                except (ValueError, IndexError):
                    raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
                for name in names:
                    if name != ";":
                        tracks.setdefault((name, axis), []).append((start, count, step))
            elif words[0] == "COMPONENTS":
                break

        statement = []
        for number, line in enumerate(stream, number + 1):
            if line.startswith("END COMPONENTS"):
                break
            statement += line.split()
            if not statement or statement[-1] != ";":
                continue
            if statement[0] == "-" and len(statement) > 2 and statement[2] == macro:
                place = [i for i, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")]
                if not place:
                    raise InputError(f"{path}:{number}: macro {statement[1]} is not placed")
                i = place[0]
                try:
                    macros.append((statement[1], int(statement[i + 2]), int(statement[i + 3]), statement[i + 5]))
                except (ValueError, IndexError):
                    raise InputError(f"{path}:{number}: cannot read the placement of macro {statement[1]}")
            statement = []
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA before COMPONENTS")
    return units, die, tracks, macros


# GUIDES

def read_guides(path, layer_names):
    """Guide rectangles as arrays, with each one's net, layer index and line number."""
    net_names = []
    coordinates = []
    layer_of = []
    net_of = []
    line_of = []
    layer_index = {}
    state = "net"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if state == "rectangles":
                if len(words) == 5:
                    coordinates += words[:4]
                    index = layer_index.get(words[4])
                    if index is None:
                        if words[4] not in layer_names:
                            raise InputError(f"{path}:{number}: layer {words[4]} is not in the technology LEF")
                        index = layer_index[words[4]] = len(layer_index)
                    layer_of.append(index)
                    net_of.append(len(net_names) - 1)
                    line_of.append(number)
                    continue
                if words == [")"]:
                    state = "net"
                    continue
            elif state == "net" and len(words) == 1 and words[0] not in ("(", ")"):
                net_names.append(words[0])
                state = "open"
                continue
            elif state == "open" and words == ["("]:
                state = "rectangles"
                continue
            raise InputError(f"{path}:{number}: cannot parse {line.strip()[:60]!r}")
    if state != "net":
        raise InputError(f"{path}: ends inside the guides of net {net_names[-1]}")
    if not line_of:
        raise InputError(f"{path}: no guide rectangles")

    try:
        boxes = np.array(coordinates, dtype=np.int64).reshape(-1, 4)
    except (ValueError, OverflowError):
        i = next(i for i in range(len(line_of))
                 if not all(re.fullmatch(r"-?\d{1,18}", word) for word in coordinates[4 * i:4 * i + 4]))
        raise InputError(f"{path}:{line_of[i]}: coordinates {' '.join(coordinates[4 * i:4 * i + 4])} are not integers")
    names = sorted(layer_index, key=layer_index.get)
    return boxes, np.array(layer_of), names, np.array(net_of), np.array(line_of), len(net_names)


def gcell_grid(path, boxes, lines, die):
    """Gcell size and counts; the router folds the die's remainder into the last row and column."""
    width = boxes[:, 2] - boxes[:, 0]
    height = boxes[:, 3] - boxes[:, 1]
    bad = (width <= 0) | (height <= 0) | (boxes[:, 0] < die[0]) | (boxes[:, 1] < die[1]) \
        | (boxes[:, 2] > die[2]) | (boxes[:, 3] > die[3])
    if bad.any():
        i = np.argmax(bad)
        raise InputError(f"{path}:{lines[i]}: rectangle {' '.join(map(str, boxes[i]))} is empty or outside the die")
    inner = (boxes[:, 2] < die[2]) & (boxes[:, 3] < die[3])
    size = int(np.minimum(width, height)[inner].min() if inner.any() else np.minimum(width, height).min())
    columns = (die[2] - die[0]) // size
    rows = (die[3] - die[1]) // size
    off_grid = ((boxes[:, 0] - die[0]) % size != 0) | ((boxes[:, 1] - die[1]) % size != 0) \
        | (((boxes[:, 2] - die[0]) % size != 0) & (boxes[:, 2] != die[2])) \
        | (((boxes[:, 3] - die[1]) % size != 0) & (boxes[:, 3] != die[3]))
    if off_grid.any():
        i = np.argmax(off_grid)
        raise InputError(f"{path}:{lines[i]}: rectangle {' '.join(map(str, boxes[i]))} is off the {size} gcell grid")
    return size, columns, rows


def demand_map(boxes, layers, nets, die, size, columns, rows, layer_count):
    """Nets per gcell and layer, each net counted once however many of its rectangles cover the gcell."""
    x0 = np.minimum((boxes[:, 0] - die[0]) // size, columns - 1)
    y0 = np.minimum((boxes[:, 1] - die[1]) // size, rows - 1)
    x1 = np.minimum((boxes[:, 2] - die[0] - 1) // size, columns - 1)
    y1 = np.minimum((boxes[:, 3] - die[1] - 1) // size, rows - 1)
    spans = x1 - x0 + 1
    cells = spans * (y1 - y0 + 1)

    # one entry per covered gcell
    owner = np.repeat(np.arange(len(boxes)), cells)
    step = np.arange(cells.sum()) - np.repeat(np.cumsum(cells) - cells, cells)
    x = x0[owner] + step % spans[owner]
    y = y0[owner] + step // spans[owner]
    plane = layer_count * rows * columns
    keys = nets[owner].astype(np.int64) * plane + (layers[owner] * rows + y) * columns + x
    cell = np.unique(keys) % plane
    return np.bincount(cell, minlength=plane).reshape(layer_count, rows, columns).astype(float)


# CAPACITY

def gcell_edges(low, high, size, count):
    edges = low + size * np.arange(count + 1, dtype=float)
    edges[-1] = high
    return edges


def track_counts(layer, direction, tracks, lef_layer, units, edges):
    """Tracks of a layer across each gcell row (horizontal layer) or column (vertical layer)."""
    axis = "Y" if direction == "HORIZONTAL" else "X"
    patterns = tracks.get((layer, axis))
    if patterns:
        positions = np.unique(np.concatenate([start + step * np.arange(count) for start, count, step in patterns]))
        return np.histogram(positions, bins=edges)[0].astype(float)
    pitch = lef_layer["pitch"][1 if axis == "Y" else 0] * units
    return np.diff(edges) / pitch


def macro_cover(macros, edges_x, edges_y):
    """Fraction of each gcell under macros, and the gcells whose centres lie under one."""
    cover = np.zeros((len(edges_y) - 1, len(edges_x) - 1))
    centre_x = (edges_x[:-1] + edges_x[1:]) / 2
    centre_y = (edges_y[:-1] + edges_y[1:]) / 2
    under = np.zeros(cover.shape, dtype=bool)
    for x0, y0, x1, y1 in macros:
        overlap_x = np.clip(np.minimum(edges_x[1:], x1) - np.maximum(edges_x[:-1], x0), 0, None)
        overlap_y = np.clip(np.minimum(edges_y[1:], y1) - np.maximum(edges_y[:-1], y0), 0, None)
        cover += np.outer(overlap_y, overlap_x)
        under |= np.outer((centre_y > y0) & (centre_y < y1), (centre_x > x0) & (centre_x < x1))
    cover /= np.outer(np.diff(edges_y), np.diff(edges_x))
    return np.clip(cover, 0, 1), under


# PICTURE

def colour(values):
    rgb = np.empty(values.shape + (3,), dtype=np.uint8)
    known = ~np.isnan(values)
    for channel in range(3):
        rgb[..., channel][known] = np.interp(values[known], COLOUR_STOPS, COLOURS[:, channel])
    rgb[~known] = BLOCKED
    return rgb


def draw_box(image, x0, y0, x1, y1, rgb, thickness=1):
    image[y0:y0 + thickness, x0:x1 + 1] = rgb
    image[y1 - thickness + 1:y1 + 1, x0:x1 + 1] = rgb
    image[y0:y1 + 1, x0:x0 + thickness] = rgb
    image[y0:y1 + 1, x1 - thickness + 1:x1 + 1] = rgb


def write_picture(path, panels, across, scale, tile, columns, rows, macro_gcells, label):
    """panels: (title, values per tile with row 0 at the south). scale: pixels per gcell, may be below 1."""
    width = round(columns * scale)
    height = round(rows * scale)
    down = -(-len(panels) // across)
    title_height = TITLE if any(name for name, _ in panels) else 0
    image = np.zeros((2 * MARGIN + down * (title_height + height) + (down - 1) * GAP + LEGEND,
                      2 * MARGIN + across * width + (across - 1) * GAP, 3), dtype=np.uint8)

    # tile under each pixel, north up
    tile_x = np.minimum(((np.arange(width) + 0.5) / scale).astype(int), columns - 1) // tile
    tile_y = np.minimum(((np.arange(height)[::-1] + 0.5) / scale).astype(int), rows - 1) // tile

    labels = []
    for number, (name, values) in enumerate(panels):
        left = MARGIN + (number % across) * (width + GAP)
        top = MARGIN + (number // across) * (title_height + height + GAP) + title_height
        image[top:top + height, left:left + width] = colour(values)[np.ix_(tile_y, tile_x)]

        # outlines
        draw_box(image, left - 2, top - 2, left + width + 1, top + height + 1, (255, 255, 255))
        for x0, y0, x1, y1 in macro_gcells:
            x0, y0 = int(x0 * scale), int(y0 * scale)
            x1, y1 = max(x0, round(x1 * scale) - 1), max(y0, round(y1 * scale) - 1)
            draw_box(image, left + x0, top + height - 1 - y1, left + x1, top + height - 1 - y0,
                     (255, 255, 255), 2)
        if name:
            labels += ["-annotate", f"+{left}+{top - 6}", name]

    # colour bar, 0 to 120 %
    bar_top = image.shape[0] - LEGEND + 6
    bar_width = min(480, (image.shape[1] - 2 * MARGIN) // 2)
    ramp = colour(np.linspace(0, 1.2, bar_width))
    image[bar_top:bar_top + 12, MARGIN:MARGIN + bar_width] = ramp
    for percent in (0, 50, 80, 100, 120):
        x = MARGIN + min(int(percent / 120 * bar_width), bar_width - 1)
        image[bar_top + 12:bar_top + 16, x] = (255, 255, 255)
        labels += ["-annotate", f"+{max(x - 8, 0)}+{bar_top + 29}", f"{percent}%"]
    labels += ["-annotate", f"+{MARGIN + bar_width + 16}+{bar_top + 11}", label]

    # ImageMagick has no default font on some hosts, so name the first one it lists; without any,
    # the picture goes out unlabelled.
    fonts = subprocess.run(["convert", "-list", "font"], capture_output=True, text=True).stdout
    font = re.search(r"^\s*Font:\s*(\S+)", fonts, re.MULTILINE)
    text = ["-font", font.group(1), "-fill", "white", "-pointsize", "12", *labels] if font else []

    with tempfile.TemporaryDirectory() as scratch:
        ppm = os.path.join(scratch, "map.ppm")
        with open(ppm, "wb") as stream:
            stream.write(f"P6\n{image.shape[1]} {image.shape[0]}\n255\n".encode())
            stream.write(image.tobytes())
        result = subprocess.run(["convert", ppm, *text, path],
                                capture_output=True, text=True)
    if result.returncode != 0:
        message = (result.stderr.strip().splitlines() or ["no message"])[0]
        raise InputError(f"convert failed on {path}: {message}")


# SUMMARY

def tile_blocks(usage, tile):
    """Gcells grouped as (tile row, gcell, tile column, gcell), padded with NaN at the north and east."""
    rows, columns = usage.shape
    tile_rows = -(-rows // tile)
    tile_columns = -(-columns // tile)
    padded = np.full((tile_rows * tile, tile_columns * tile), np.nan)
    padded[:rows, :columns] = usage
    return padded.reshape(tile_rows, tile, tile_columns, tile)


def tile_max(usage, tile):
    """Largest usage in each tile of tile x tile gcells; NaN where every gcell is blocked."""
    blocks = tile_blocks(usage, tile)
    return np.fmax.reduce(np.fmax.reduce(blocks, axis=3), axis=1)


def tile_mean(usage, tile):
    """Mean usage over each tile's gcells that have tracks; NaN where none has."""
    blocks = tile_blocks(usage, tile)
    known = ~np.isnan(blocks)
    count = known.sum(axis=(1, 3))
    total = np.where(known, blocks, 0).sum(axis=(1, 3))
    return np.divide(total, count, out=np.full(count.shape, np.nan), where=count > 0)


def layer_stats(values):
    values = values[~np.isnan(values)]
    if values.size == 0:
        return "     n/a      n/a        n/a"
    return f"{100 * values.mean():7.1f}% {100 * np.percentile(values, 99):7.1f}% {int((values > 1).sum()):10d}"


def band_shares(values):
    """Tiles with tracks, and their shares in the colour bands; exactly 100% still counts as 80-100%."""
    values = values[~np.isnan(values)]
    band = np.digitize(values, COLOUR_STOPS[1:3])
    band[values > 1] = len(BANDS) - 1
    shares = np.bincount(band, minlength=len(BANDS)) / max(values.size, 1)
    entries = (f"{100 * share:{len(name) + 1}.1f}%" for name, share in zip(BANDS, shares))
    return f"{values.size:6d}" + "".join(entries)


def parse_region(spec):
    match = re.fullmatch(r"([^:]+):([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", spec)
    if not match:
        raise InputError(f"region {spec!r} is not NAME:x0,y0,x1,y1")
    try:
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    except ValueError:
        raise InputError(f"region {spec!r} has a coordinate that is not a number")
    if x1 <= x0 or y1 <= y0:
        raise InputError(f"region {spec!r} is empty")
    return match.group(1), (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide", help="route guides written after global routing")
    parser.add_argument("def_file", metavar="def", help="placed or routed DEF with the same die and macros")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF")
    parser.add_argument("--macro", default=MACRO, help="macro master, whose box blocks its obstructed layers")
    parser.add_argument("--macro-lef", help=f"LEF of the macro; default {PLATFORM}/lef/MACRO.lef")
    parser.add_argument("--adjustment", type=float, default=0.25, help="capacity reduction per layer")
    parser.add_argument("--tile", type=int, default=4, help="gcells per side of a picture tile")
    parser.add_argument("--layer", help="draw one signal layer instead of a panel for each")
    parser.add_argument("--highest", action="store_true",
                        help="draw the highest usage over each tile's gcells and over all signal layers "
                             "(or over --layer alone), as older maps did")
    parser.add_argument("--width", type=int, default=1200, help="about this many pixels across the picture")
    parser.add_argument("--region", action="append", default=[], metavar="NAME:x0,y0,x1,y1",
                        help="named area in um to summarise, may be repeated")
    args = parser.parse_args()
    macro_lef = args.macro_lef or os.path.join(PLATFORM, "lef", f"{args.macro}.lef")

    try:
        # inputs
        for path in (args.guide, args.def_file, args.lef, macro_lef):
            if not os.path.isfile(path):
                raise InputError(f"{path} not found")
        if not 0 <= args.adjustment < 1:
            raise InputError(f"adjustment {args.adjustment} is outside 0 to 1")
        if args.tile < 1 or args.width < 1:
            raise InputError("--tile and --width must be positive")
        lef_layers = read_tech_lef(args.lef)
        for layer in SIGNAL_LAYERS + ([args.layer] if args.layer else []):
            if layer not in lef_layers:
                raise InputError(f"layer {layer} is not in {args.lef}")
            if layer not in SIGNAL_LAYERS:
                raise InputError(f"layer {layer} is not a signal layer ({', '.join(SIGNAL_LAYERS)})")
            if lef_layers[layer]["type"] != "ROUTING" or lef_layers[layer]["direction"] not in DIRECTIONS:
                raise InputError(f"layer {layer} is not a routing layer with a direction in {args.lef}")
        (macro_width, macro_height), obstructed = read_macro_lef(macro_lef, args.macro)
        units, die, tracks, placements = read_def(args.def_file, args.macro)
        regions = [parse_region(spec) for spec in args.region]
        boxes, layer_of, guide_layers, net_of, line_of, net_count = read_guides(args.guide, lef_layers)
        size, columns, rows = gcell_grid(args.guide, boxes, line_of, die)

        # macro boxes; a quarter turn swaps the sides
        macro_boxes = []
        for _, x, y, orientation in placements:
            turned = orientation in ("E", "W", "FE", "FW")
            width, height = (macro_height, macro_width) if turned else (macro_width, macro_height)
            macro_boxes.append((x, y, x + round(width * units), y + round(height * units)))

        # demand
        signal = [guide_layers.index(layer) if layer in guide_layers else None for layer in SIGNAL_LAYERS]
        keep = np.isin(layer_of, [index for index in signal if index is not None])
        remap = np.full(len(guide_layers), -1)
        for position, index in enumerate(signal):
            if index is not None:
                remap[index] = position
        demand = demand_map(boxes[keep], remap[layer_of[keep]], net_of[keep], die, size, columns, rows,
                            len(SIGNAL_LAYERS))

        # capacity
        edges_x = gcell_edges(die[0], die[2], size, columns)
        edges_y = gcell_edges(die[1], die[3], size, rows)
        cover, under = macro_cover(macro_boxes, edges_x, edges_y)
        # Gcells whose centres lie under a macro get no capacity on its obstructed layers, and their
        # guides (pin access at the macro's edge) are left out; gcells partly under keep the share of
        # their tracks outside it.
        capacity = np.zeros_like(demand)
        typical_tracks = []
        ignored = {}
        for position, layer in enumerate(SIGNAL_LAYERS):
            direction = lef_layers[layer]["direction"]
            edges = edges_y if direction == "HORIZONTAL" else edges_x
            counts = track_counts(layer, direction, tracks, lef_layers[layer], units, edges)
            typical_tracks.append(np.median(counts))
            plane = counts[:, None] if direction == "HORIZONTAL" else counts[None, :]
            capacity[position] = np.broadcast_to(plane, (rows, columns)) * (1 - args.adjustment)
            if layer in obstructed:
                capacity[position] *= 1 - cover
                capacity[position][under] = 0
                ignored[layer] = int(demand[position][under].sum())
        usage = np.full_like(demand, np.nan)
        np.divide(demand, capacity, out=usage, where=capacity > 0)

        # picture
        worst = np.fmax.reduce(usage, axis=0)
        hot_tiles = tile_max(worst, args.tile)
        drawn_layers = [args.layer] if args.layer else SIGNAL_LAYERS
        across = 1
        if len(drawn_layers) > 1 and not args.highest:
            # Of three across by two down and two across by three down, take the grid whose picture is
            # nearer square, so that a landscape die goes two across.
            shapes = {3: 2, 2: 3}
            across = min(shapes, key=lambda count: abs(math.log(count * columns / (shapes[count] * rows))))
        room = args.width - 2 * MARGIN - (across - 1) * GAP
        if room < across:
            raise InputError(f"--width {args.width} leaves no room for {across} panels across")
        scale = room / (across * columns)
        # Below a pixel per tile, gcells are averaged into larger tiles rather than skipped.
        tile = max(args.tile, math.ceil(1 / scale))

        if args.highest:
            plane = usage[SIGNAL_LAYERS.index(args.layer)] if args.layer else worst
            panels = [(None, tile_max(plane, tile))]
            drawn_name = args.layer or f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}"
            label = f"{drawn_name} highest usage, {tile}x{tile} gcell tiles"
        else:
            panels = [(f"{layer} {lef_layers[layer]['direction'].lower()}",
                       tile_mean(usage[SIGNAL_LAYERS.index(layer)], tile)) for layer in drawn_layers]
            owner = f"{args.layer}'s" if args.layer else "each layer's"
            label = f"mean usage of {owner} own tracks, {tile}x{tile} gcell tiles, gcells under macros left out"

        # macro boxes in gcells, fractional
        index_x = np.arange(columns + 1)
        index_y = np.arange(rows + 1)
        macro_gcells = [(np.interp(x0, edges_x, index_x), np.interp(y0, edges_y, index_y),
                         np.interp(x1, edges_x, index_x), np.interp(y1, edges_y, index_y))
                        for x0, y0, x1, y1 in macro_boxes]

        write_picture(args.out, panels, across, scale, tile, columns, rows, macro_gcells, label)
    except InputError as error:
        sys.exit(f"congestion_map: error: {error}")
    except OSError as error:
        sys.exit(f"congestion_map: error: {error.filename}: {error.strerror}")

    # summary
    last_column = (edges_x[-1] - edges_x[-2]) / units
    last_row = (edges_y[-1] - edges_y[-2]) / units
    print(f"gcell grid: {columns} x {rows} gcells of {size / units:.3f} um "
          f"(last column {last_column:.3f} um, last row {last_row:.3f} um), "
          f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um")
    print(f"guides: {net_count} nets, {len(boxes)} rectangles; {len(macro_boxes)} {args.macro} macros "
          f"block {' '.join(layer for layer in SIGNAL_LAYERS if layer in obstructed)}; "
          f"capacity adjustment {args.adjustment:g}")
    if ignored:
        print("net-gcells under macros, left out: "
              + ", ".join(f"{layer} {count}" for layer, count in ignored.items()))
    print()
    print("layer  dir  tracks/gcell     mean      p99  over 100%")
    for position, layer in enumerate(SIGNAL_LAYERS):
        direction = lef_layers[layer]["direction"][0]
        print(f"{layer:<6} {direction:<4} {typical_tracks[position]:12.1f} {layer_stats(usage[position])}")

    for name, (x0, y0, x1, y1) in regions:
        centre_x = (edges_x[:-1] + edges_x[1:]) / 2 / units
        centre_y = (edges_y[:-1] + edges_y[1:]) / 2 / units
        inside = np.outer((centre_y >= y0) & (centre_y < y1), (centre_x >= x0) & (centre_x < x1))
        print()
        print(f"region {name} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um: {int(inside.sum())} gcells")
        print("layer  dir                   mean      p99  over 100%")
        for position, layer in enumerate(SIGNAL_LAYERS):
            direction = lef_layers[layer]["direction"][0]
            print(f"{layer:<6} {direction:<4} {'':12} {layer_stats(usage[position][inside])}")

    print()
    known = hot_tiles[~np.isnan(hot_tiles)]
    print(f"tiles of {args.tile}x{args.tile} gcells over {100 * HOT:.0f}% on any signal layer: "
          f"{int((known > HOT).sum())} of {known.size}")

    print()
    print(f"tiles of {tile}x{tile} gcells in each colour band, by mean usage of the layer's tracks")
    print("layer  dir   tiles" + "".join(f"{name:>{len(name) + 2}}" for name in BANDS))
    for position, layer in enumerate(SIGNAL_LAYERS):
        direction = lef_layers[layer]["direction"][0]
        print(f"{layer:<6} {direction:<4} {band_shares(tile_mean(usage[position], tile))}")
    if args.highest:
        highest_name = f"{args.layer} highest" if args.layer else "highest"
        print(f"{highest_name:<11} {band_shares(panels[0][1])}")
    print(f"picture: {args.out}")


if __name__ == "__main__":
    main()
