#!/usr/bin/env python3
import argparse
import csv
import sys

COLUMNS = ("view", "corner", "interface", "figure", "ps", "port", "path")
KINDS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min", "insertion_max", "insertion_min")

# Clean models read back within about half a picosecond, from the interpolation of their
# tables. A derate lost or counted twice moves a figure by 5% of its clock and data paths,
# several times more. 2 ps is 0.2% of the 1.0 GHz period and a quarter of the hold uncertainty.
TOLERANCE_PS = 2.0


def fail(message):
    sys.exit(f"handoff_model_compare: {message}")


def read_figures(path, view):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if tuple(reader.fieldnames or ()) != COLUMNS:
                fail(f"{path}: header is not {' '.join(COLUMNS)}")
            rows = list(reader)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    figures = {}
    for number, row in enumerate(rows, start=2):
        if None in row or any(value is None for value in row.values()):
            fail(f"{path}:{number}: not a row of the read-back table")
        if row["view"] != view:
            fail(f"{path}:{number}: view {row['view']!r}, expected {view!r}")
        if row["figure"] not in KINDS:
            fail(f"{path}:{number}: unknown figure {row['figure']!r}")
        try:
            row["ps"] = float(row["ps"])
        except ValueError:
            fail(f"{path}:{number}: {row['ps']!r} is not a number")
        key = (row["interface"], row["figure"])
        if key in figures:
            fail(f"{path}:{number}: {' '.join(key)} twice")
        figures[key] = row
    if not figures:
        fail(f"{path}: no rows")
    corners = {row["corner"] for row in figures.values()}
    if len(corners) != 1:
        fail(f"{path}: corners {sorted(corners)} in one table")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Timing model read-back beside the block's own timing.")
    parser.add_argument("block", help="model_block_CORNER.tsv, timed from the routed database")
    parser.add_argument("model", help="model_model_CORNER.tsv, the same figures from the model in a scratch top")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest difference allowed, in ps")
    args = parser.parse_args()

    block = read_figures(args.block, "block")
    model = read_figures(args.model, "model")
    if set(block) != set(model):
        fail(f"rows differ: {sorted(set(block) ^ set(model))}")
    corner = next(iter(block.values()))["corner"]
    if next(iter(model.values()))["corner"] != corner:
        fail("the two tables are of different corners")

    print(f"corner {corner}, tolerance {args.tolerance:.1f} ps")
    print(f"{'kind':<20} {'largest':>8}  {'interface':<13} {'block':>9} {'model':>9}  port")
    over = []
    for kind in KINDS:
        keys = [key for key in block if key[1] == kind]
        if not keys:
            fail(f"no {kind} figures")
        key = max(keys, key=lambda key: abs(model[key]["ps"] - block[key]["ps"]))
        difference = model[key]["ps"] - block[key]["ps"]
        print(f"{kind:<20} {difference:+8.2f}  {key[0]:<13} {block[key]['ps']:9.2f} {model[key]['ps']:9.2f}  "
              f"{model[key]['port']}")
        if abs(difference) > args.tolerance:
            over.append(f"{kind} of {key[0]} by {difference:+.2f} ps")
    if over:
        print(f"fail: {', '.join(over)}")
        fail(f"{corner}: model differs from the block over {args.tolerance:.1f} ps: {', '.join(over)}")
    print("pass")


if __name__ == "__main__":
    main()
