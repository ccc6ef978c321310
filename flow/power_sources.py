#!/usr/bin/env python3
import argparse
import ast
import json
import operator
import re
import sys
import tomllib
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_PDN = ROOT / "flow/top/pdn.tcl"
BANK_PDN = ROOT / "flow/bank/pdn.tcl"
TOP_CONFIG = ROOT / "flow/top/config.mk"
TALL_CONFIG = ROOT / "flow/tall/config.mk"
BANK_CONFIG = ROOT / "flow/bank/config.mk"
SCRIPT = "flow/power_sources.py"
END_MARK = "# end of generated sources"

# feed that the supply model assumes at each level
FEEDS = {
    "top": {"feed_pitch": "43.2", "strap_step": 4, "ground_strap": 2, "feed_points": 3, "point_spacing": "6"},
    "tall": {"feed_pitch": "43.2", "strap_step": 4, "ground_strap": 2, "feed_points": 3, "point_spacing": "6"},
    "bank": {"feed_pitch": "10.8", "strap_step": 1, "ground_strap": 0, "feed_points": 1, "point_spacing": "0"},
}


class SourceError(Exception):
    pass


def nm(text):
    return int(Decimal(text) * 1000)


def um(value):
    return f"{value / 1000:.3f}"


# grid settings

def stripe(path, grid, layer):
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "add_pdn_stripe":
            continue
        settings = dict(zip(words[1::2], words[2::2]))
        if settings.get("-grid") == grid and settings.get("-layer") == layer:
            try:
                return {key: nm(settings["-" + key]) for key in ("width", "spacing", "pitch", "offset")}
            except KeyError as missing:
                raise SourceError(f"{path.name}: the {layer} stripe of grid {grid} has no {missing}")
    raise SourceError(f"{path.name}: no {layer} stripe in grid {grid}")


ARITHMETIC = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul}


def arithmetic(node):
    if isinstance(node, ast.Expression):
        return arithmetic(node.body)
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return Decimal(str(node.value))
    if isinstance(node, ast.BinOp) and type(node.op) in ARITHMETIC:
        return ARITHMETIC[type(node.op)](arithmetic(node.left), arithmetic(node.right))
    raise SourceError(f"cannot evaluate {ast.unparse(node)}")


def make_variables(path, known):
    variables = dict(known)
    for line in path.read_text().splitlines():
        match = re.match(r"(?:export\s+)?(\w+)\s*:?=\s*(.*)", line)
        if match and match.group(1) not in variables:
            variables[match.group(1)] = match.group(2).strip()
    return variables


def make_value(variables, name):
    if name not in variables:
        raise SourceError(f"no make variable {name}")
    text = re.sub(r"\$\((\w+)\)", lambda match: make_value(variables, match.group(1)), variables[name])
    text = re.sub(r'\$\(shell echo "([^"]*)" \| bc\)',
                  lambda match: str(arithmetic(ast.parse(match.group(1), mode="eval"))), text)
    if "$" in text:
        raise SourceError(f"cannot evaluate {name} = {variables[name]}")
    return text


def area(variables, name):
    corners = [nm(word) for word in make_value(variables, name).split()]
    if len(corners) != 4:
        raise SourceError(f"{name} is not four coordinates")
    return corners


# sources

def strap_centres(grid, low, high):
    # the ground strap of each pair is centred at the offset, as in the routed grids
    centres = {}
    for net, start in (("VSS", low + grid["offset"]), ("VDD", low + grid["offset"] + grid["width"] + grid["spacing"])):
        centres[net] = list(range(start, high + 1, grid["pitch"]))
    return centres


def feed_centres(start, pitch, low, high, reach):
    centres = []
    for index in range((low - start) // pitch, (high - start) // pitch + 1):
        centre = start + index * pitch
        if centre - reach >= low and centre + reach <= high:
            centres.append(centre)
    return centres


def level_sources(level, feed):
    pitch = nm(feed["feed_pitch"])
    spacing = nm(feed["point_spacing"])
    reach = spacing * (feed["feed_points"] - 1) // 2
    offsets = [index * spacing - reach for index in range(feed["feed_points"])]
    if pitch <= 0 or feed["strap_step"] < 1 or feed["feed_points"] < 1:
        raise SourceError("feed pitch, strap step and points must be positive")
    if feed["feed_points"] > 1 and spacing <= 0:
        raise SourceError("the points of one feed need a positive spacing")

    if level in ("top", "tall"):
        # M9 runs north-south, and the chip's grid joins it from above; the
        # tall outline has the strip's grid in its own outline
        layer = "M9"
        grid = stripe(TOP_PDN, "core", layer)
        bank_die = area(make_variables(BANK_CONFIG, {}), "DIE_AREA")
        known = {"BANK_WIDTH": um(bank_die[2] - bank_die[0]), "BANK_HEIGHT": um(bank_die[3] - bank_die[1])}
        core = area(make_variables(TALL_CONFIG if level == "tall" else TOP_CONFIG, known), "CORE_AREA")
        across = strap_centres(grid, core[0], core[2])
        # VDD and VSS feeds are half a feed pitch apart along the straps
        starts = {"VDD": pitch // 2, "VSS": 0}
        along = {net: feed_centres(starts[net], pitch, core[1], core[3], reach) for net in starts}
    else:
        # M6 runs east-west, under the top's M7 straps over the bank
        layer = "M6"
        grid = stripe(BANK_PDN, "core", layer)
        core = area(make_variables(BANK_CONFIG, {}), "CORE_AREA")
        across = strap_centres(grid, core[1], core[3])
        above = stripe(TOP_PDN, "bank", "M7")
        if pitch % above["pitch"]:
            raise SourceError(f"feed pitch {um(pitch)} is not a multiple of the top's M7 pitch {um(above['pitch'])}")
        # feeds at the centres of the top's straps, VSS at the offset as routed
        starts = {"VSS": above["offset"], "VDD": above["offset"] + above["width"] + above["spacing"]}
        along = {net: feed_centres(starts[net], pitch, core[0], core[2], reach) for net in starts}

    sources = {}
    for net, first in (("VDD", 0), ("VSS", feed["ground_strap"])):
        straps = across[net][first::feed["strap_step"]]
        if not straps or not along[net]:
            raise SourceError(f"{level}: no {net} feed inside the core")
        # rows from south to north, each from west to east
        rows = []
        for centre in along[net]:
            for strap in straps:
                for offset in offsets:
                    if level in ("top", "tall"):
                        rows.append((centre, strap, centre + offset))
                    else:
                        rows.append((strap, centre + offset, strap))
        sources[net] = (layer, [(x, y) for _, x, y in sorted(rows)])
    return sources


def arguments_text(level, feed):
    return (f"{level} --feed-pitch {feed['feed_pitch']} --strap-step {feed['strap_step']} "
            f"--ground-strap {feed['ground_strap']} --feed-points {feed['feed_points']} "
            f"--point-spacing {feed['point_spacing']}")


def block_text(level, feed, sources):
    lines = [f"# sources generated by {SCRIPT} {arguments_text(level, feed)}"]
    for net, (layer, points) in sources.items():
        entries = [f'["{layer}", {um(x)}, {um(y)}]' for x, y in points]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), 6):
            tail = "," if start + 6 < len(entries) else ""
            lines.append("  " + ", ".join(entries[start:start + 6]) + tail)
        lines.append("]")
    lines.append(END_MARK)
    return lines


# configuration files

def find_block(lines):
    begins = [index for index, line in enumerate(lines) if line.startswith(f"# sources generated by {SCRIPT} ")]
    ends = [index for index, line in enumerate(lines) if line == END_MARK]
    if len(begins) == 1 and len(ends) == 1 and begins[0] < ends[0]:
        return begins[0], ends[0] + 1, True
    if begins or ends:
        raise SourceError("the markers of the generated sources are not one begin and one end")
    start = next((index for index, line in enumerate(lines) if line.startswith("sources.VDD = [")), None)
    if start is None:
        raise SourceError("no sources.VDD array and no markers")
    vss = next((index for index in range(start, len(lines)) if lines[index].startswith("sources.VSS = [")), None)
    if vss is None:
        raise SourceError("no sources.VSS array after sources.VDD")
    end = next((index for index in range(vss, len(lines)) if lines[index].strip() == "]"), None)
    if end is None:
        raise SourceError("sources.VSS is not closed")
    return start, end + 1, False


def parsed_sources(text):
    power = tomllib.loads(text).get("power", {})
    return {net: power.get("sources", {}).get(net, []) for net in ("VDD", "VSS")}


def expected_sources(sources):
    return {net: [[layer, float(um(x)), float(um(y))] for x, y in points] for net, (layer, points) in sources.items()}


def compare(found, wanted):
    differences = []
    for net in wanted:
        have = {tuple(point) for point in found.get(net, [])}
        want = {tuple(point) for point in wanted[net]}
        if have != want or len(found.get(net, [])) != len(wanted[net]):
            differences.append(f"{net} has {len(found.get(net, []))} points, {len(have - want)} not generated, "
                               f"{len(want - have)} missing")
    return differences


def write(arguments, feed):
    path = Path(arguments.config)
    lines = path.read_text().splitlines()
    start, end, _ = find_block(lines)
    sources = level_sources(arguments.level, feed)
    lines[start:end] = block_text(arguments.level, feed, sources)
    text = "\n".join(lines) + "\n"
    differences = compare(parsed_sources(text), expected_sources(sources))
    if differences:
        raise SourceError("the written lists do not read back: " + "; ".join(differences))
    path.write_text(text)
    counts = ", ".join(f"{net} {len(points)}" for net, (_, points) in sources.items())
    print(f"power sources: {path} written, {counts} points ({arguments_text(arguments.level, feed)})")
    return 0


def check(arguments, feed):
    path = Path(arguments.config)
    text = path.read_text()
    lines = text.splitlines()
    start, end, marked = find_block(lines)
    sources = level_sources(arguments.level, feed)
    failures = []
    if not marked:
        failures.append("the sources have no generator markers")
    wanted = block_text(arguments.level, feed, sources)
    if marked and lines[start] != wanted[0]:
        failures.append(f"generated with other arguments: {lines[start]}")
    failures += compare(parsed_sources(text), expected_sources(sources))
    if marked and not failures and lines[start:end] != wanted:
        failures.append("the block is not as the script writes it")
    for failure in failures:
        print(f"power sources fail: {path}: {failure}")
    if failures:
        print(f"power sources: {path} differs from {SCRIPT} {arguments_text(arguments.level, feed)}")
        return 1
    counts = ", ".join(f"{net} {len(points)}" for net, (_, points) in sources.items())
    print(f"power sources: {path} as generated, {counts} points")
    return 0


# drop figures of sign-off runs

DROP = re.compile(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")


def drop(arguments):
    failures = 0
    for report in arguments.reports:
        try:
            run = json.loads(Path(report).read_text())
            items = {item["name"]: item for item in run["checks"]["ir"]["items"]}
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"drop fail: {report}: no static drop in the report ({error})")
            failures += 1
            continue
        figures = []
        for net in ("VDD", "VSS"):
            item = items.get(f"drop/{net}", {})
            match = DROP.match(item.get("text", ""))
            if not match:
                print(f"drop fail: {report}: drop/{net} unparsed: {item.get('text')!r}")
                failures += 1
                continue
            percent, limit, millivolts, where = match.groups()
            figures.append(f"{net} {percent} % ({millivolts} mV, {item.get('status')} at most {limit} %) at {where}")
        points = " ".join(run["checks"]["ir"].get("notes", []))
        print(f"drop {Path(report).parent.name}: " + "; ".join(figures))
        if points:
            print(f"  {points}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Supply sources of the sign-off configurations.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("level", choices=sorted(FEEDS))
        command.add_argument("config")
        command.add_argument("--feed-pitch", help="um between feeds along a strap")
        command.add_argument("--strap-step", type=int, help="feed every so many straps of each rail")
        command.add_argument("--ground-strap", type=int, help="first VSS strap that is fed")
        command.add_argument("--feed-points", type=int, help="points of one feed")
        command.add_argument("--point-spacing", help="um between the points of one feed")
    reports = commands.add_parser("drop")
    reports.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    try:
        if arguments.command == "drop":
            return drop(arguments)
        feed = dict(FEEDS[arguments.level])
        for key in feed:
            if getattr(arguments, key) is not None:
                feed[key] = getattr(arguments, key)
        return write(arguments, feed) if arguments.command == "write" else check(arguments, feed)
    except (OSError, SourceError, tomllib.TOMLDecodeError) as error:
        print(f"power sources fail: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
