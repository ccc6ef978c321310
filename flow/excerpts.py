import argparse
import json
import os
import re
import sys

ITEMS = [
    ("slack", r"^(setup|output_setup|hold|output_hold)/func/SS$"),
    ("slack", r"^(hold|output_hold)/func/FF$"),
    ("slack", r"^hold/shift/FF$"),
    ("clocks", r"^port_skew/func/(SS|FF)/clk$"),
    ("clocks", r"^slew/func/TT$"),
    ("ir", r"^drop/"),
    ("routing", r"."),
    ("drc", r"."),
    ("electrical", r"^(slew/func/(SS|TT)|port_buffers)$"),
]

OWN = re.compile(
    r"^(clock (insertion|SRAMs|skew|slew|position)|size |channel|scan check|reset x|RESET X|"
    r"flat (parasitics|timing|position)|port window|view check|spine: worst|spine layers|eco top|spare |chain [0-9]+: length|"
    r"metal (nets|route|timing|top|pair)|cells: |mask (layers|M1|:)|gate (enable|fail)|sram activity|"
    r"u_(inst|perm)\.g_way\[[0-3]\]\.u_sram\.u_macro fakeram)"
)

# paths that a committed excerpt must never name
MACHINE_PATH = re.compile(r"(?<![\w.])/(var|work|tmp|root|home|mnt|srv)/\S*")


def relative(text, root):
    build = os.path.realpath(os.path.join(root, "build"))
    for path in (build, os.path.abspath(os.path.join(root, "build"))):
        text = text.replace(path + "/", "build/").replace(path, "build")
    for path in (os.path.realpath(root), os.path.abspath(root)):
        text = text.replace(path + "/", "").replace(path, ".")
    return text


def summary(arguments):
    lines = open(arguments.log).read().splitlines()
    level = arguments.level
    block = []
    inside = False
    for line in lines:
        if line.startswith("signoff ") and f": {level} (" in line:
            inside = True
            block = []
        if inside:
            block.append(line)
            if line.startswith("SIGNOFF ") and re.search(rf"\b{re.escape(level)}\b", line):
                inside = False
    if not block or not block[-1].startswith("SIGNOFF "):
        sys.exit(f"excerpt fail: no whole sign-off output of {level} in {arguments.log}")
    return block


def items(arguments):
    report = json.load(open(arguments.report))
    block = []
    for check, pattern in ITEMS:
        if check not in report["checks"]:
            sys.exit(f"excerpt fail: {arguments.report} has no check {check}")
        chosen = [item for item in report["checks"][check]["items"] if re.search(pattern, item["name"])]
        if not chosen:
            sys.exit(f"excerpt fail: {arguments.report} has no {check} item matching {pattern}")
        for item in chosen:
            block.append(f"{item['status'].upper():6} {check:11} {item['name']:24} {item['text']}")
    return block


def own(arguments):
    block = []
    for line in open(arguments.log).read().splitlines():
        if OWN.match(line) and line not in block:
            block.append(line)
    if not block:
        sys.exit(f"excerpt fail: no own check lines in {arguments.log}")
    return block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["summary", "items", "own"])
    parser.add_argument("--log")
    parser.add_argument("--report")
    parser.add_argument("--level")
    parser.add_argument("--title", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    block = {"summary": summary, "items": items, "own": own}[arguments.kind](arguments)
    title = f"{arguments.title} (excerpt written by flow/excerpts.py)"
    text = relative("\n".join([title] + block) + "\n", arguments.root)
    leftover = MACHINE_PATH.search(text)
    if leftover:
        sys.exit(f"excerpt fail: {arguments.output} would name a path of the build machine: {leftover.group(0)}")
    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
