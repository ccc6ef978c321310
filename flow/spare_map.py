"""Map of a level's spare cells as SVG, from its final DEF and the LEFs of
its blocks: the die, the blocks (SRAMs or banks), each spare cell as a mark
coloured by kind, and each group's name at its centre.

    spare_map.py --def DEF --lef LEF... --title TEXT -o FILE.svg [--window X0 Y0 X1 Y1]
"""
import argparse
import re
import sys

COLOURS = {"flop": "#d62728", "gate": "#1f77b4", "clock_gate": "#2ca02c", "tie": "#7f7f7f"}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)[ \t]*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def kind(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith("TIE"):
        return "tie"
    return "gate"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--window", nargs=4, type=float)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    sizes = macro_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    blocks, spares, groups = [], [], {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        x, y = int(x) / units, int(y) / units
        if name.startswith("spare_"):
            width, height = sizes.get(master, (0.5, 0.27))
            spares.append((x + width / 2, y + height / 2, kind(master)))
            group = name.split("_")[1]
            groups.setdefault(group, []).append((x + width / 2, y + height / 2))
        elif master in sizes and not re.match(r"(TAPCELL|FILLER|DECAP)", master) and sizes[master][0] > 10:
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            blocks.append((x, y, width, height))
    if not spares:
        sys.exit(f"spare_map: no spare cells in {args.def_file}")
    x0, y0, x1, y1 = args.window or die
    scale = 900.0 / max(x1 - x0, y1 - y0)
    width, height = (x1 - x0) * scale, (y1 - y0) * scale

    def point(x, y):
        return (x - x0) * scale, (y1 - y) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{max(width, 560):.0f}" height="{height + 46:.0f}" '
           f'font-family="sans-serif" font-size="11">',
           f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="white" stroke="black"/>']
    for bx, by, bw, bh in blocks:
        px, py = point(bx, by + bh)
        out.append(f'<rect x="{px:.1f}" y="{py:.1f}" width="{bw * scale:.1f}" height="{bh * scale:.1f}" fill="#e0e0e0" stroke="#a0a0a0"/>')
    for sx, sy, what in spares:
        if not (x0 <= sx <= x1 and y0 <= sy <= y1):
            continue
        px, py = point(sx, sy)
        out.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="1.6" fill="{COLOURS[what]}"/>')
    for group, cells in sorted(groups.items()):
        cx = sum(c[0] for c in cells) / len(cells)
        cy = sum(c[1] for c in cells) / len(cells)
        if x0 <= cx <= x1 and y0 <= cy <= y1:
            px, py = point(cx, cy)
            out.append(f'<text x="{px + 4:.1f}" y="{py - 4:.1f}">{group}</text>')
    legend = "red: spare flop, green: spare clock gate, blue: spare gate, grey: tie cell; grey boxes: blocks"
    out.append(f'<rect x="0" y="{height + 1:.1f}" width="{max(width, 560):.0f}" height="46" fill="white"/>')
    out.append(f'<text x="4" y="{height + 20:.0f}">{args.title}</text>')
    out.append(f'<text x="4" y="{height + 38:.0f}">{legend}</text>')
    out.append("</svg>")
    open(args.output, "w").write("\n".join(out) + "\n")
    print(f"spare map: {len(spares)} spare cells in {len(groups)} groups, {len(blocks)} blocks, {args.output}")


if __name__ == "__main__":
    main()
