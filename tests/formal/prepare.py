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
BANK_GATES = {
    "first_clk": "load_first | shift_second | core_rst",
    "second_clk": "load_second | core_rst",
}


def strip_assertions(text):
    stripped, count = re.subn(r"\n\s*assert property \([^;]*\);", "\n", text)
    return stripped, count


def open_gates(text, gates, module):
    for clock, enable in gates.items():
        if not re.search(rf"\.enable\s*\({re.escape(enable)}\),\s*\.test_mode\s*\(test_mode\),\s*\.gclk\s*\({clock}\)", text):
            sys.exit(f"prepare: the gate of {clock} in {module} has another enable than {enable}")
        old = f"always_ff @(posedge {clock}) begin"
        if old not in text:
            sys.exit(f"prepare: no block clocked by {clock} in {module}")
        text = text.replace(old, f"always_ff @(posedge clk) if ({enable}) begin")
    if "posedge" in text.replace("posedge clk", ""):
        sys.exit(f"prepare: {module} has a gated clock left")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--checks")
    parser.add_argument("--bank", action="store_true", help="also write ob_bank with its gates open")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    levels = open_gates((rtl / "ob_level_array.sv").read_text(), GATES, "ob_level_array")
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
    checks = pathlib.Path(args.checks).read_text() if args.checks else ""
    (out / "ob_match.sv").write_text(match[:end] + checks + "\n" + match[end:])

    if args.bank:
        bank, count = strip_assertions(open_gates((rtl / "ob_bank.sv").read_text(), BANK_GATES, "ob_bank"))
        if count != 1:
            sys.exit(f"prepare: expected one assertion in ob_bank, found {count}")
        (out / "ob_bank.sv").write_text(bank)


if __name__ == "__main__":
    main()
