#!/usr/bin/env python3
import argparse
import os
import re
import sys

# A name-map entry whose brackets stand inside the name (scan_out[3]_chain) is written
# unescaped, and a reader then takes it for a bus bit and drops the net's parasitics.
INNER_BRACKETS = re.compile(r"^(\*\d+ )((?:[^\s\\]|\\.)*?(?<!\\)\[\d+(?<!\\)\](?:[^\s\\]|\\.)+)$")


def escape(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file with its inner bracket names escaped.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    changed = []
    in_name_map = False
    seen_name_map = False
    with open(args.source) as source, open(args.target + ".part", "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_name_map = True
                seen_name_map = True
            elif in_name_map and line.startswith("*") and not re.match(r"^\*\d+ ", line):
                in_name_map = False
            if in_name_map:
                match = INNER_BRACKETS.match(line.rstrip("\n"))
                if match:
                    changed.append(match.group(2))
                    line = match.group(1) + escape(match.group(2)) + "\n"
            target.write(line)
    if not seen_name_map:
        os.remove(args.target + ".part")
        sys.exit(f"handoff_spef: {args.source} has no name map")
    os.replace(args.target + ".part", args.target)
    print(f"handoff_spef: {len(changed)} names escaped in {args.target}"
          + (f", such as {changed[0]}" if changed else ""))


if __name__ == "__main__":
    main()
