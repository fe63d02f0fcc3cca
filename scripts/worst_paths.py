#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SETUP_CORNER = "SS"
HOLD_CORNER = "FF"

NUMBER = r"-?\d+(?:\.\d+)?"
REPORT_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(?:([\^v]) )?(\S.*?)\s*$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((?:rise|fall) edge\)$")
PIN = re.compile(r"^(\S+) \(([^()]+)\)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)\s*$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
LABELS = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "clock uncertainty", "clock reconvergence pessimism",
    "library setup time", "library hold time", "library recovery time", "library removal time",
    "clock gating setup time", "clock gating hold time", "max_delay", "min_delay",
    "time borrowed from endpoint", "data arrival time", "data required time",
}


class ReportError(Exception):
    pass


def ps(nanoseconds):
    return f"{1000 * nanoseconds:.1f}"


def owner(entry):
    return entry["name"] if entry["kind"] == "port" else entry["name"].rsplit("/", 1)[0]


def unit_of(entry):
    first = re.split(r"[./]", owner(entry))[0]
    return first if entry["kind"] == "pin" and first.startswith("u_") else "top"


# SLACK TABLE
def read_slacks(path, side):
    try:
        stream = open(path)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    worst = {}
    complete = False
    with stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                complete = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise ReportError(f"{path}:{number}: slack line not understood: {line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ReportError(f"{path}:{number}: '{fields[4]}' is no slack")
            if fields[1] != side:
                continue
            endpoint = fields[5]
            if endpoint not in worst or slack < worst[endpoint]["slack"]:
                worst[endpoint] = {"slack": slack, "check": fields[2], "endpoint": endpoint,
                                   "startpoint": fields[6]}
    if not complete:
        raise ReportError(f"{path}: no end line, so the file was cut short")
    if not worst:
        raise ReportError(f"{path}: no {side} slack lines")
    return sorted(worst.values(), key=lambda row: (row["slack"], row["endpoint"]))


# PATH REPORT
def read_entry(text, where):
    match = REPORT_LINE.match(text)
    if not match:
        raise ReportError(f"{where}: line not understood: {text.strip()}")
    figures = [float(value) for value in match.group(1).split()]
    label = match.group(3)
    clock = CLOCK_EDGE.match(label)
    if label in LABELS or clock:
        if len(figures) > 2:
            raise ReportError(f"{where}: too many figures for '{label}'")
        kind = "clock" if clock else "label"
        name = clock.group(1) if clock else label
    else:
        pin = PIN.match(label)
        if not pin or len(figures) not in (3, 5):
            raise ReportError(f"{where}: line not understood: {text.strip()}")
        kind = "port" if pin.group(2) in ("in", "out") else "pin"
        name = pin.group(1)
    delay = figures[-2] if len(figures) > 1 else None
    return {"kind": kind, "name": name, "delay": delay, "time": figures[-1], "where": where}


def read_paths(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    paths = []
    current = None
    for number, text in enumerate(lines, start=1):
        where = f"{path}:{number}"
        if text.startswith("Startpoint: "):
            current = {"arrival": [], "required": [], "slack": None, "stage": "header", "where": where}
            paths.append(current)
        if not text.strip():
            continue
        if current is None:
            raise ReportError(f"{where}: text ahead of the first path: {text.strip()}")

        header = HEADER.match(text)
        stage = current["stage"]
        if stage == "header":
            if header:
                current[header.group(1)] = header.group(2).split(" (")[0]
            elif text.rstrip().endswith("Description"):
                current["stage"] = "rule"
            elif not text.startswith(" ") or not text.strip().startswith("("):
                raise ReportError(f"{where}: line not understood: {text.strip()}")
        elif stage == "rule":
            if set(text.strip()) != {"-"}:
                raise ReportError(f"{where}: no rule under the column heads")
            current["stage"] = "arrival"
        elif stage in ("arrival", "required"):
            entry = read_entry(text, where)
            current[stage].append(entry)
            if entry["name"] == f"data {stage} time":
                current["stage"] = "required" if stage == "arrival" else "summary"
        elif stage == "summary":
            slack = SLACK.match(text)
            if slack:
                current["slack"] = float(slack.group(1))
                current["stage"] = "done"
            elif set(text.strip()) != {"-"} and not re.match(rf"^\s*{NUMBER}\s+data (required|arrival) time\s*$", text):
                raise ReportError(f"{where}: line not understood: {text.strip()}")
        else:
            raise ReportError(f"{where}: text after the slack line: {text.strip()}")

    if not paths:
        raise ReportError(f"{path}: no paths")
    for found in paths:
        for field in ("Startpoint", "Endpoint", "Path Group"):
            if field not in found:
                raise ReportError(f"{found['where']}: path has no {field} line")
        if found["slack"] is None:
            raise ReportError(f"{found['where']}: path to {found['Endpoint']} has no slack line")
        pins = [entry for entry in found["arrival"] if entry["kind"] in ("pin", "port")]
        if not pins:
            raise ReportError(f"{found['where']}: path to {found['Endpoint']} shows no pins")
        found["last pin"] = pins[-1]["name"]
    return paths


# STAGES OF ONE PATH
def stages_of(path):
    arrival = path["arrival"]
    where = path["where"]
    start = next((index for index, entry in enumerate(arrival)
                  if entry["kind"] in ("pin", "port") and owner(entry) == path["Startpoint"]), None)
    if start is None:
        raise ReportError(f"{where}: no line for startpoint {path['Startpoint']}")

    # A register shows its clock pin and then its output, and only the output belongs to the data path.
    following = arrival[start + 1] if start + 1 < len(arrival) else None
    if arrival[start]["kind"] == "pin" and following and following["kind"] == "pin" and \
            owner(following) == path["Startpoint"]:
        start += 1
    launch_pin = arrival[start - 1] if start else None

    stages = arrival[start:-1]
    for entry in stages:
        if entry["kind"] not in ("pin", "port"):
            raise ReportError(f"{entry['where']}: '{entry['name']}' inside the data path")

    # Each line is rounded on its own, so the sum may stray from the arrival by half a digit per line.
    total = sum(entry["delay"] for entry in stages)
    spent = arrival[-1]["time"] - (launch_pin["time"] if launch_pin else 0.0)
    if abs(total - spent) > 0.00005 * (len(stages) + 2) + 1e-9:
        raise ReportError(f"{where}: stage delays add up to {ps(total)} ps, the arrival shows {ps(spent)} ps")

    units = {}
    for entry in stages:
        unit = unit_of(entry)
        count, delay = units.get(unit, (0, 0.0))
        units[unit] = (count + 1, delay + entry["delay"])
    return units, total, start


def clock_point(entries, before=None):
    if not entries or entries[0]["kind"] != "clock":
        return None
    arrival = None
    for entry in entries[1:before]:
        if entry["kind"] in ("pin", "port") or entry["name"].startswith("clock network delay"):
            arrival = entry["time"]
        elif entry["name"] != "clock source latency":
            break
    return entries[0]["name"], entries[0]["time"], arrival


# TEXT
def table(heads, rows):
    widths = [max(len(str(row[column])) for row in [heads] + rows) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{head:{width}}" for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def slack_table(rows, count, check, corner):
    shown = rows[:count]
    lines = [f"Worst {check} endpoints at {corner} ({count} asked for):", ""]
    lines += table(["Startpoint", "Endpoint", "Check", "Slack (ps)"],
                   [[f"``{row['startpoint']}``", f"``{row['endpoint']}``", row["check"], ps(row["slack"])]
                    for row in shown])
    if len(shown) < count:
        lines += ["", f"Only {len(shown)} {check} endpoints are timed at {corner}, and all are listed."]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run, for the run record.")
    parser.add_argument("run", type=Path, help="sign-off output folder, e.g. build/signoff/kohala_ob")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    if args.count < 1:
        sys.exit("worst_paths: --count must be 1 or more")

    setup_folder = args.run / "timing" / args.mode / SETUP_CORNER
    hold_folder = args.run / "timing" / args.mode / HOLD_CORNER
    try:
        setup_rows = read_slacks(setup_folder / "sta.tsv", "max")
        hold_rows = read_slacks(hold_folder / "sta.tsv", "min")
        paths = read_paths(setup_folder / "setup.rpt")
        if any(found.get("Path Type") != "max" for found in paths):
            raise ReportError(f"{setup_folder / 'setup.rpt'}: holds paths other than max paths")

        # The stages come from setup.rpt, so its path must be the one sta.tsv ranks worst.
        worst = setup_rows[0]
        shown = [path for path in paths if path["last pin"] == worst["endpoint"]]
        if not shown:
            raise ReportError(f"{setup_folder / 'setup.rpt'}: no path to {worst['endpoint']}, "
                              "the worst setup endpoint in sta.tsv")
        path = min(shown, key=lambda found: found["slack"])
        if abs(path["slack"] - worst["slack"]) > 0.00006:
            raise ReportError(f"{path['where']}: slack {ps(path['slack'])} ps, sta.tsv has {ps(worst['slack'])} ps "
                              f"for {worst['endpoint']}")
        units, total, start = stages_of(path)
        launch = clock_point(path["arrival"], start)
        capture = clock_point(path["required"])
    except ReportError as error:
        sys.exit(f"worst_paths: {error}")

    # SETUP AND HOLD TABLES
    lines = [f"Timing of {args.run.name} in mode {args.mode}, from the sign-off run's own reports.", ""]
    lines += slack_table(setup_rows, args.count, "setup", SETUP_CORNER) + [""]
    lines += slack_table(hold_rows, args.count, "hold", HOLD_CORNER) + [""]

    # WORST SETUP PATH BY UNIT
    lines += [f"The worst setup path at {SETUP_CORNER} (path group {path['Path Group']}, slack {ps(path['slack'])} ps) "
              f"runs from ``{path['Startpoint']}`` to ``{path['Endpoint']}``, where the data arrives at "
              f"{ps(path['arrival'][-1]['time'])} ps. "
              "Each stage is one pin line of its data path, and the delay includes the wire into that pin.", ""]
    rows = [[unit, count, ps(delay)] for unit, (count, delay) in units.items()]
    rows.append(["total", sum(count for count, _ in units.values()), ps(total)])
    lines += table(["Unit", "Stages", "Delay (ps)"], rows) + [""]

    rows = []
    for role, point in (("launch", launch), ("capture", capture)):
        if point is None:
            rows.append([role, "not shown", "not shown", "not shown"])
        else:
            name, edge, arrival = point
            rows.append([role, name, ps(edge), "not shown" if arrival is None else ps(arrival)])
    lines += table(["Clock", "Name", "Edge (ps)", "Arrival at clock pin (ps)"], rows)

    print("\n".join(lines))


if __name__ == "__main__":
    main()
