#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

MANIFEST = "manifest.txt"

NOTES = [
    "kohala_ob.v is the routed netlist as the final stage writes it, without fill and decap cells, "
    "for simulation and timing.",
    "kohala_ob.lvs.v is the same netlist with supplies, taps and decaps, for LVS. Its first lines "
    "give the cells kept and left out.",
    "kohala_ob.gds holds the fakeram7_128x64 cell as its LEF abstract, for the chip top to replace "
    "with the memory's own layout.",
    "kohala_ob.lef blocks M1 to M8 over the whole outline and leaves M9 open but for the VDD and VSS pins.",
    "kohala_ob.MODE.CORNER.sdc times the routed netlist with that corner's SPEF. Its port delays hold the "
    "clock arrival at the block's registers at that corner, which its header gives.",
]


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def lvs_cells(path):
    lines = []
    with open(path) as stream:
        for line in stream:
            if not line.startswith("//"):
                break
            if line.startswith(("// kept:", "// left out:")):
                lines.append(line[3:].strip())
    if len(lines) != 2:
        sys.exit(f"handoff_manifest: {path} does not say which cells it keeps and leaves out")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off folder.")
    parser.add_argument("files", nargs="+", help="names of the files in the folder")
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--run", default="unnamed")
    args = parser.parse_args()

    missing = [name for name in args.files if not (args.dir / name).is_file()]
    if missing:
        sys.exit(f"handoff_manifest: missing from {args.dir}: {', '.join(missing)}")
    present = {path.name for path in args.dir.iterdir()}
    stray = sorted(present - set(args.files) - {MANIFEST})
    if stray:
        sys.exit(f"handoff_manifest: {args.dir} holds files that are no part of the hand-off: {', '.join(stray)}")

    # COMMIT
    commit = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--dirty", "--abbrev=12")
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    tracked = sum(1 for line in changes if not line.startswith("??"))
    untracked = len(changes) - tracked
    if changes:
        state = f"dirty ({tracked} changed, {untracked} untracked)"
    else:
        state = "clean"

    lines = [
        "design\tkohala_ob",
        f"run\t{args.run}",
        f"commit\t{commit}",
        f"describe\t{described}",
        f"tree\t{state}",
    ]
    lines += [f"lvs netlist\t{line}" for line in lvs_cells(args.dir / "kohala_ob.lvs.v")]
    lines += [f"note\t{note}" for note in NOTES]
    lines.append("")
    lines.append("file\tbytes\tsha256")
    for name in sorted(args.files):
        path = args.dir / name
        lines.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}")

    partial = args.dir / (MANIFEST + ".part")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(args.dir / MANIFEST)
    print(f"handoff_manifest: {len(args.files)} files in {args.dir / MANIFEST}, run {args.run}, "
          f"commit {described}, tree {state}")


if __name__ == "__main__":
    main()
