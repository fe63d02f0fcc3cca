#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

GATES = {
    "shape_clk": "shape_en",
    "content_clk": "content_en",
    "mask_clk": "core_rst | delete_now | insert_now",
}


def strip_assertions(text):
    stripped, count = re.subn(r"\n\s*assert property \([^;]*\);", "\n", text)
    return stripped, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    levels = (rtl / "ob_level_array.sv").read_text()
    for clock, enable in GATES.items():
        old = f"always_ff @(posedge {clock}) begin"
        if old not in levels:
            sys.exit(f"prepare: no block clocked by {clock} in ob_level_array")
        levels = levels.replace(old, f"always_ff @(posedge clk) if ({enable}) begin")
    if "posedge" in levels.replace("posedge clk", ""):
        sys.exit("prepare: ob_level_array has a gated clock left")
    levels, count = strip_assertions(levels)
    if count != 1:
        sys.exit(f"prepare: expected one assertion in ob_level_array, found {count}")
    (out / "ob_level_array.sv").write_text(levels)

    match = (rtl / "ob_match.sv").read_text()
    match, count = strip_assertions(match)
    if count != 4:
        sys.exit(f"prepare: expected four assertions in ob_match, found {count}")
    end = match.rstrip().rfind("endmodule")
    if end < 0:
        sys.exit("prepare: ob_match has no endmodule")
    checks = pathlib.Path(args.checks).read_text()
    (out / "ob_match.sv").write_text(match[:end] + checks + "\n" + match[end:])


if __name__ == "__main__":
    main()
