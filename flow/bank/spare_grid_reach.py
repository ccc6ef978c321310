"""Farthest cell of a bank DEF from the nearest planned spare cluster, for
the integration notes' first grid and for release 1.4's plan:

    spare_grid_reach.py DEF

Distances are Manhattan, from a cell's centre (its origin plus half a
typical cell) to a cluster's planned point; the reach is 23 um in the
phase-table slot and 20 um elsewhere. Taps, fill, decap and SRAMs are
left out."""
import re
import sys

SLOT = (53.55, 31.03, 105.73, 158.22)
PORT_BAND = [(10.90 + 19.64 * k, y) for y in (8.57, 23.54) for k in range(8)]
FEET = [(27.31, 36.0), (131.97, 36.0)]
GRIDS = {
    "notes": PORT_BAND + FEET + [(x, 41.63 + 21.2 * k) for x in (27.31, 67.13, 92.15, 131.97) for k in range(6)],
    "plan": PORT_BAND + FEET + [(x, 148.10 - 20.0 * k) for x in (27.31, 131.97) for k in range(6)]
    + [(x, 149.00 - 18.5 * k) for x in (67.13, 92.15) for k in range(7)],
}


def cells(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", components):
        name, master, x, y = match.groups()
        if re.match(r"(TAPCELL|FILLER|DECAP|fakeram)", master) or name.startswith("spare_"):
            continue
        yield name, int(x) / 1000 + 0.3, int(y) / 1000 + 0.135


def main():
    found = list(cells(sys.argv[1]))
    if not found:
        sys.exit("spare_grid_reach: no cells read")
    for label, points in GRIDS.items():
        worst = max(
            (min(abs(x - px) + abs(y - py) for px, py in points)
             - (23.0 if SLOT[0] <= x <= SLOT[2] and SLOT[1] <= y <= SLOT[3] else 20.0), name, x, y)
            for name, x, y in found)
        print(f"grid reach: {label}, {len(points)} clusters, {len(found)} cells, "
              f"worst {worst[0]:+.2f} um against the reach at {worst[2]:.2f} {worst[3]:.2f} ({worst[1]})")


if __name__ == "__main__":
    main()
