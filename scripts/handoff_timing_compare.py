#!/usr/bin/env python3
import argparse
import csv
import sys

KEY = ("interface", "direction", "check")


def fail(message):
    sys.exit(f"handoff_timing_compare: {message}")


def read_rows(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    table = {}
    for number, row in enumerate(rows, start=2):
        if None in row or any(value is None for value in row.values()) or "slack_ps" not in row:
            fail(f"{path}:{number}: not a row of the port timing table")
        key = tuple(row[name] for name in KEY)
        if key in table:
            fail(f"{path}:{number}: {' '.join(key)} twice")
        table[key] = row
    if not table:
        fail(f"{path}: no rows")
    return table


def slack(row, path):
    if row["slack_ps"] == "none":
        return None
    try:
        return float(row["slack_ps"])
    except ValueError:
        fail(f"{path}: slack {row['slack_ps']!r} is not a number")


def main():
    parser = argparse.ArgumentParser(description="Hand-off timing beside the routed database's port timing.")
    parser.add_argument("flow", help="port_timing_MODE_CORNER.tsv of the routed database")
    parser.add_argument("handoff", help="the same rows timed from the hand-off views")
    args = parser.parse_args()

    flow = read_rows(args.flow)
    handoff = read_rows(args.handoff)
    if set(flow) != set(handoff):
        fail(f"rows differ: {sorted(set(flow) ^ set(handoff))}")

    print(f"{'interface':<13} {'dir':<6} {'check':<5} {'flow':>9} {'hand-off':>9} {'diff':>7}  path")
    for key in flow:
        before = slack(flow[key], args.flow)
        after = slack(handoff[key], args.handoff)
        if (before is None) != (after is None):
            fail(f"{' '.join(key)}: timed on one side only")
        same = (flow[key]["startpoint"], flow[key]["endpoint"]) == (handoff[key]["startpoint"], handoff[key]["endpoint"])
        if before is None:
            print(f"{key[0]:<13} {key[1]:<6} {key[2]:<5} {'none':>9} {'none':>9}")
            continue
        print(f"{key[0]:<13} {key[1]:<6} {key[2]:<5} {before:9.2f} {after:9.2f} {after - before:+7.2f}  "
              f"{'same' if same else handoff[key]['startpoint'] + ' > ' + handoff[key]['endpoint']}")


if __name__ == "__main__":
    main()
