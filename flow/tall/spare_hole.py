#!/usr/bin/env python3
"""Copy of a final DEF with the spare clusters of one grid row moved north."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--groups", required=True, help="comma-separated spare groups, e.g. h32,h33")
    parser.add_argument("--rows", type=int, required=True, help="placement rows to move them north, even")
    parser.add_argument("-o", dest="output", required=True)
    arguments = parser.parse_args()
    if arguments.rows % 2:
        sys.exit("spare hole: an odd row count would flip the cells' orientation")
    text = open(arguments.source).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("spare hole: no units in the DEF")
    # the kit's placement rows are 0.27 um tall
    height = int(units.group(1)) * 270 // 1000
    shift = arguments.rows * height
    pattern = re.compile(r"^(\s*- spare_(%s)_\S+ \S+ .*?\+ FIXED \( )(-?\d+) (-?\d+)( \))" %
                         "|".join(re.escape(group) for group in arguments.groups.split(",")), re.M)
    moved = 0

    def move(match):
        nonlocal moved
        moved += 1
        return f"{match.group(1)}{match.group(3)} {int(match.group(4)) + shift}{match.group(5)}"

    text = pattern.sub(move, text)
    if not moved:
        sys.exit(f"spare hole: no FIXED cell of the groups {arguments.groups}")
    open(arguments.output, "w").write(text)
    print(f"spare hole: {moved} cells of {arguments.groups} moved {shift / int(units.group(1)):.2f} um north")


main()
