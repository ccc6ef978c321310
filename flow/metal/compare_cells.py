"""Every instance of a DEF compared with a start DEF by name, master, place
and orientation.

Usage: compare_cells.py START.def RESULT.def

Prints each instance that was added, removed or changed, with a count of
each kind, and exits 1 where any differs or a component line can't be read.
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    unread = []
    inside = False
    statement = ""
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        statement += line.rstrip("\n") + " "
        if not line.rstrip().endswith(";"):
            continue
        match = COMPONENT.match(statement)
        statement = ""
        if not match:
            unread.append(line.strip())
            continue
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        if not place:
            unread.append(f"{name}: no place")
            continue
        cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if not inside:
        unread.append(f"{path}: no COMPONENTS section")
    return cells, unread


def main():
    start, unread_start = components(sys.argv[1])
    result, unread_result = components(sys.argv[2])
    for line in unread_start + unread_result:
        print(f"cells fail: line not read: {line}")
    added = sorted(set(result) - set(start))
    removed = sorted(set(start) - set(result))
    resized = moved = 0
    for name in sorted(set(start) & set(result)):
        before = start[name]
        after = result[name]
        if before[0] != after[0]:
            print(f"cells fail: {name} is {after[0]}, was {before[0]}")
            resized += 1
        if before[1:] != after[1:]:
            print(f"cells fail: {name} at {after[1]} {after[2]} {after[3]}, was at {before[1]} {before[2]} {before[3]}")
            moved += 1
    for name in added:
        print(f"cells fail: {name} ({result[name][0]}) was added")
    for name in removed:
        print(f"cells fail: {name} ({start[name][0]}) was removed")
    print(f"cells: {len(start)} in the start, {len(result)} in the result, {len(added)} added, "
          f"{len(removed)} removed, {resized} of another master, {moved} moved or turned")
    failures = len(added) + len(removed) + resized + moved + len(unread_start) + len(unread_result)
    print(f"cells: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
