#!/usr/bin/env python3
"""Copy the design's RTL, apply a change to the copy and write a design file that points to it."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design file of the grade (design.json, design_1200.json)")
parser.add_argument("patch", help="change, for patch -p1")
parser.add_argument("out", help="ECO folder; the copy goes to OUT/rtl")
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
out = pathlib.Path(args.out)
copy = out / "rtl"
if copy.exists():
    shutil.rmtree(copy)

# Copy with the paths kept
files = design["files"]
for name in files:
    source = pathlib.Path(name)
    if source.is_absolute() or ".." in source.parts:
        sys.exit(f"eco-rtl: {name} is not a path inside the repository")
    target = copy / source
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy2(source, target)

# The change
result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i",
                         str(pathlib.Path(args.patch).resolve())], capture_output=True, text=True)
sys.stdout.write(result.stdout)
if result.returncode != 0:
    sys.stderr.write(result.stderr)
    sys.exit(f"eco-rtl: {args.patch} does not apply to the RTL of {args.design}")
rejects = sorted(copy.rglob("*.rej")) + sorted(copy.rglob("*.orig"))
if rejects:
    sys.exit(f"eco-rtl: patch left {rejects[0]}")

# Design file of the changed RTL, with paths from the repository root
design["files"] = [str(copy / name) for name in files]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco-rtl: {len(files)} files in {copy}, design file {out / 'design.json'}")
