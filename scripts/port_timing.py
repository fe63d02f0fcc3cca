#!/usr/bin/env python3
import argparse
import csv
import sys

COLUMNS = ["corner", "mode", "interface", "direction", "check", "slack_ps", "arrival_ps", "required_ps",
           "startpoint", "endpoint"]
INTERFACES = ["orders", "reports", "book_updates", "ring", "scan", "resets", "all"]
DIRECTIONS = {"input", "output", "any"}
CHECKS = ["setup", "hold"]
CORNER_TAGS = {"slow": "SS", "fast": "FF"}

# The constraints cut the resets' hold checks, so only they may have no timed path.
UNTIMED = {("resets", "hold")}


class TableError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is no number")


def read_table(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    rows = []
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise TableError(f"{path}: header {header}, expected {COLUMNS}")
        for line, fields in enumerate(reader, start=2):
            where = f"{path}:{line}"
            if len(fields) != len(COLUMNS):
                raise TableError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["corner"] not in CORNER_TAGS:
                raise TableError(f"{where}: unknown corner '{row['corner']}'")
            if row["interface"] not in INTERFACES:
                raise TableError(f"{where}: unknown interface '{row['interface']}'")
            if row["direction"] not in DIRECTIONS:
                raise TableError(f"{where}: unknown direction '{row['direction']}'")
            if row["check"] not in CHECKS:
                raise TableError(f"{where}: unknown check '{row['check']}'")
            if row["slack_ps"] == "none":
                if any(row[column] != "-" for column in COLUMNS[6:]):
                    raise TableError(f"{where}: a row without a path names one")
                row["slack_ps"] = None
            else:
                for column in ("slack_ps", "arrival_ps", "required_ps"):
                    row[column] = number(row[column], f"{where} {column}")
                if not row["startpoint"] or not row["endpoint"]:
                    raise TableError(f"{where}: no startpoint or endpoint")
            row["source"] = path
            rows.append(row)
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def worst_paths(rows, modes, corners):
    worst = {}
    seen = set()
    for row in rows:
        key = (row["mode"], row["corner"], row["interface"], row["check"])
        if (key, row["direction"]) in seen:
            raise TableError(f"{row['source']}: {' '.join(key)} {row['direction']} given twice")
        seen.add((key, row["direction"]))
        if row["slack_ps"] is None:
            worst.setdefault(key, None)
        elif worst.get(key) is None or row["slack_ps"] < worst[key]["slack_ps"]:
            worst[key] = row

    for mode in modes:
        for corner in corners:
            if not any(key[:2] == (mode, corner) for key in worst):
                raise TableError(f"no rows for {mode} at {corner}")
            for interface in INTERFACES:
                for check in CHECKS:
                    key = (mode, corner, interface, check)
                    if key not in worst:
                        raise TableError(f"no {check} row for {interface} in {mode} at {corner}")
                    if worst[key] is None and (interface, check) not in UNTIMED:
                        raise TableError(f"no timed {check} path for {interface} in {mode} at {corner}")
    extra = {key[:2] for key in worst} - {(mode, corner) for mode in modes for corner in corners}
    if extra:
        raise TableError(f"rows for modes and corners not asked for: {sorted(extra)}")
    return worst


def path_text(row):
    return f"{row['startpoint']} > {row['endpoint']}" if row else "-"


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack of each interface's port paths.")
    parser.add_argument("tables", nargs="+", help="tables written by flow/port_timing.tcl")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tsv", required=True, help="joined table")
    parser.add_argument("--out", required=True, help="text table")
    args = parser.parse_args()

    try:
        rows = [row for path in args.tables for row in read_table(path)]
        worst = worst_paths(rows, args.modes, args.corners)
    except TableError as error:
        sys.exit(f"port_timing: {error}")

    # JOINED TABLE
    with open(args.tsv, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["mode", "corner", "interface", "check", "slack_ps", "direction", "arrival_ps",
                         "required_ps", "startpoint", "endpoint"])
        for mode in args.modes:
            for corner in args.corners:
                for interface in INTERFACES:
                    for check in CHECKS:
                        row = worst[(mode, corner, interface, check)]
                        if row is None:
                            writer.writerow([mode, corner, interface, check, "none", "-", "-", "-", "-", "-"])
                        else:
                            writer.writerow([mode, corner, interface, check, f"{row['slack_ps']:.2f}",
                                             row["direction"], f"{row['arrival_ps']:.2f}",
                                             f"{row['required_ps']:.2f}", row["startpoint"], row["endpoint"]])

    # TEXT TABLE
    lines = [f"{'mode':6} {'corner':6} {'interface':13} {'setup ps':>9} {'hold ps':>9}  worst setup path; "
             "worst hold path"]
    for mode in args.modes:
        for corner in args.corners:
            for interface in INTERFACES:
                setup = worst[(mode, corner, interface, "setup")]
                hold = worst[(mode, corner, interface, "hold")]
                figures = [f"{row['slack_ps']:9.2f}" if row else f"{'none':>9}" for row in (setup, hold)]
                lines.append(f"{mode:6} {CORNER_TAGS[corner]:6} {interface:13} {figures[0]} {figures[1]}  "
                             f"{path_text(setup)}; {path_text(hold)}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
