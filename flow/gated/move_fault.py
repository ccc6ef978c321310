#!/usr/bin/env python3
import argparse
import difflib
import pathlib
import shutil
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("fault")
parser.add_argument("--old", required=True, help="the copy that the fault names, e.g. build/metal/src")
parser.add_argument("--new", required=True, help="the copy to write it against, e.g. build/gated/src")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = pathlib.Path(args.fault).read_text()
lines = text.splitlines(keepends=True)
first = next(i for i, line in enumerate(lines) if line.startswith("--- "))
description = "".join(lines[:first])
body = "".join(lines[first:]).replace(args.old + "/", args.new + "/")
if not description.startswith("deliberate test bug"):
    sys.exit(f"{args.fault}: no description line")

touched = sorted({line[6:].split("\t")[0].strip() for line in body.splitlines() if line.startswith("+++ b/")})
with tempfile.TemporaryDirectory() as scratch:
    root = pathlib.Path(scratch)
    for name in touched:
        (root / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(name, root / name)
    result = subprocess.run(["patch", "-s", "-p1", "-d", scratch], input=body, text=True)
    if result.returncode:
        sys.exit(f"{args.fault}: does not apply to {args.new}")
    diff = []
    for name in touched:
        before = pathlib.Path(name).read_text().splitlines(keepends=True)
        after = (root / name).read_text().splitlines(keepends=True)
        diff += difflib.unified_diff(before, after, "a/" + name, "b/" + name)
    if not diff:
        sys.exit(f"{args.fault}: changes nothing in {args.new}")

note = f"written against {args.new} by make gated-faults from {args.fault}\n\n"
pathlib.Path(args.output).write_text(description.rstrip("\n") + "\n" + note + "".join(diff))
