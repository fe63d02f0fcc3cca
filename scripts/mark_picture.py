#!/usr/bin/env python3
"""Draws the marks of a changed layout over its picture: new cells, rerouted wires and joined cells."""
import argparse
import subprocess
import sys

COLOURS = {"joined": "yellow", "wire": "cyan", "new": "red"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("marks")
    parser.add_argument("area", help="the picture's window, as eco_picture.tcl writes it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    marks = [line.rstrip("\n").split("\t") for path in (args.marks, args.area) for line in open(path) if line.strip()]
    areas = [m for m in marks if m[0] == "area"]
    if len(areas) != 1 or not any(m[0] == "new" for m in marks):
        sys.exit(f"mark_picture: {args.marks} needs one area and at least one new cell")
    left, bottom, right, top = (float(v) for v in areas[0][2:6])
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(v) for v in size.stdout.split())
    scale_x = width / (right - left)
    scale_y = height / (top - bottom)

    draw = []
    for kind in ("joined", "wire", "new"):
        for mark in marks:
            if mark[0] != kind:
                continue
            x0, y0, x1, y1 = (float(v) for v in mark[2:6])
            if x1 < left or x0 > right or y1 < bottom or y0 > top:
                continue
            px0, px1 = (x0 - left) * scale_x, (x1 - left) * scale_x
            py0, py1 = (top - y1) * scale_y, (top - y0) * scale_y
            fill = "none" if kind != "wire" else "cyan"
            stroke = 4 if kind == "new" else 2
            draw += ["-fill", fill, "-stroke", COLOURS[kind], "-strokewidth", str(stroke),
                     "-draw", f"rectangle {px0:.0f},{py0:.0f} {px1:.0f},{py1:.0f}"]
    subprocess.run(["convert", args.picture, *draw, args.out], check=True)
    print(f"mark_picture: {sum(m[0] != 'area' for m in marks)} marks drawn on {args.out}")


if __name__ == "__main__":
    main()
