import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("target", type=pathlib.Path)
parser.add_argument("prefix")
parser.add_argument("names", nargs="*", help="names to rename, every declared one if none")
arguments = parser.parse_args()

files = sorted(arguments.source.glob("*.sv"))
texts = {path.name: path.read_text() for path in files}
declared = set()
for text in texts.values():
    declared.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.MULTILINE))

names = set(arguments.names) or declared
if not declared or not names <= declared:
    sys.exit(f"rename_modules.py: {sorted(names - declared) or 'no module'} not declared in {arguments.source}")

# A new name that already occurs in the source would merge two identifiers.
for name in names:
    if any(re.search(rf"\b{arguments.prefix}{name}\b", text) for text in texts.values()):
        sys.exit(f"rename_modules.py: {arguments.prefix}{name} already occurs in {arguments.source}")

pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
arguments.target.mkdir(parents=True, exist_ok=True)
for name, text in texts.items():
    (arguments.target / name).write_text(pattern.sub(arguments.prefix + r"\1", text))
print(f"renamed {len(names)} of {len(declared)} declared names in {len(texts)} files")
