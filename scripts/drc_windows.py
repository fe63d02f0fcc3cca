#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0
SMALL_UM2 = 0.5  # shapes this small lie near the window that was cut
MIN_SHAPES = 200


def die_size(def_path):
    text = Path(def_path).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        sys.exit(f"drc_windows: no UNITS or DIEAREA in {def_path}")
    scale = int(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in area.groups())
    return right - left, top - bottom


def macro_boxes(def_path, lef_path, macro):
    text = Path(lef_path).read_text(errors="replace")
    size = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not size:
        sys.exit(f"drc_windows: no SIZE of {macro} in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))
    text = Path(def_path).read_text(errors="replace")
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for x, y, orient in re.findall(rf"- \S+ {macro} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((int(x) / scale, int(y) / scale, int(x) / scale + across, int(y) / scale + up))
    if not boxes:
        sys.exit(f"drc_windows: no {macro} placed in {def_path}")
    return boxes


def covered(window, boxes):
    left, bottom, right, top = window
    area = sum(max(0.0, min(right, box[2]) - max(left, box[0])) * max(0.0, min(top, box[3]) - max(bottom, box[1]))
               for box in boxes)
    return area / ((right - left) * (top - bottom))


def window_of(path, width, height, columns, rows):
    # A cut holds every shape that touches its window, some of them long, and the nearest tap.
    # The middle of the small shapes' spread is the window's centre.
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    xs, ys = [], []
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                box = shape.dbbox()
                if box.width() * box.height() < SMALL_UM2:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
    if len(xs) < MIN_SHAPES:
        sys.exit(f"drc_windows: {path} holds {len(xs)} small shapes, too few to place it")
    xs.sort()
    ys.sort()
    x = (xs[len(xs) // 100] + xs[-1 - len(xs) // 100]) / 2
    y = (ys[len(ys) // 100] + ys[-1 - len(ys) // 100]) / 2
    column, row = int(x / (width / columns)), int(y / (height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        sys.exit(f"drc_windows: {path} lies outside the die")
    return column, row


def main():
    parser = argparse.ArgumentParser(description="Windows of the die that DRC runs drew")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", help="LEF of the macro, to tell windows over it")
    parser.add_argument("--macro", default="fakeram7_128x64")
    parser.add_argument("folders", nargs="+", help="DRC folders of sign-off runs, each with its window cuts")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    drawn = {}
    for folder in args.folders:
        cuts = sorted(Path(folder).glob("window*.gds"))
        if not cuts:
            sys.exit(f"drc_windows: no window cuts in {folder}")
        windows = {window_of(cut, width, height, columns, rows) for cut in cuts}
        if len(windows) != len(cuts):
            sys.exit(f"drc_windows: {folder} has {len(cuts)} cuts but {len(windows)} windows")
        new = len(windows - set(drawn))
        for window in windows:
            drawn.setdefault(window, []).append(folder)
        print(f"{folder}: {len(cuts)} windows, {new} not drawn before")

    total = columns * rows
    print(f"drawn: {len(drawn)} of {total} windows ({100 * len(drawn) / total:.1f}%), "
          f"{columns} columns by {rows} rows of {width / columns:.3f} by {height / rows:.3f} um")
    for row in reversed(range(rows)):
        print(f"{row:3d} " + "".join("#" if (column, row) in drawn else "." for column in range(columns)))
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in drawn]
    boxes = macro_boxes(args.def_path, args.lef, args.macro) if args.lef else []
    over = 0
    for column, row in missing:
        window = (column * width / columns, row * height / rows, (column + 1) * width / columns, (row + 1) * height / rows)
        share = covered(window, boxes)
        over += share >= 0.5
        print(f"not drawn: column {column} row {row}, x {window[0]:.2f} to {window[2]:.2f}, "
              f"y {window[1]:.2f} to {window[3]:.2f}, {100 * share:.0f}% {args.macro}" if boxes else
              f"not drawn: column {column} row {row}, x {window[0]:.2f} to {window[2]:.2f}, "
              f"y {window[1]:.2f} to {window[3]:.2f}")
    if boxes:
        print(f"not drawn: {len(missing)} windows, {over} of them at least half over {len(boxes)} {args.macro}")


if __name__ == "__main__":
    main()
