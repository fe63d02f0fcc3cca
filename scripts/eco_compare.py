#!/usr/bin/env python3
"""Holds a failed register-by-register proof between the released and the changed design to the registers that may differ."""
import argparse
import json
import re
import sys


def register(point):
    """The RTL register behind a compare point such as 'u_tob.credits[0]$_DFFE_PP_:data'."""
    return re.sub(r"\$_\w+$", "", point.split(":")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the comparison")
    parser.add_argument("--differs", required=True, help="comma-separated registers that must differ, and no other")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
        verdict = report["verdict"]
        comparison = report["comparison"]
        differences = comparison["differences"]
        truncated = comparison["differences_truncated"]
        compared = comparison["compare_points_compared"]
        comparable = comparison["compare_points_comparable"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"eco_compare: {args.report} can't be read ({error})")

    expected = {name.strip() for name in args.differs.split(",") if name.strip()}
    found = sorted({register(item["golden"]) for item in differences} |
                   {register(item["candidate"]) for item in differences})
    print(f"verdict {verdict}, {compared} of {comparable} compare points compared, {len(differences)} differ")
    for item in differences:
        print(f"differs: {item['golden']} (frames {item.get('frames')})")
    failures = []
    if verdict != "NOT-EQUIVALENT":
        failures.append(f"verdict {verdict}, not NOT-EQUIVALENT")
    if truncated:
        failures.append("the list of differences is cut short")
    if compared != comparable:
        failures.append(f"only {compared} of {comparable} compare points were compared")
    if set(found) != expected:
        failures.append(f"differing registers {found}, expected {sorted(expected)}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS only {', '.join(sorted(expected))} differs")


if __name__ == "__main__":
    main()
