#!/usr/bin/env python3
import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group at %d" % start)


def scale_values(table, factor, offset):
    def scale_list(match):
        numbers = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?",
                         lambda number: "%.6g" % (float(number.group()) * factor + offset), match.group(1))
        return "values(%s)" % numbers
    return re.sub(r"values\(([^)]*)\)", scale_list, table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--type", required=True)
    parser.add_argument("--factor", type=float, default=1.0)
    parser.add_argument("--offset", type=float, default=0.0, help="added after scaling, in the view's time unit")
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    text = open(options.source).read()

    # the pin is a name, or a pattern with * for any characters
    pattern = re.compile(re.escape(options.pin).replace(r"\*", ".*") + "$")
    pins = [match for match in re.finditer(r'pin\("([^"]+)"\)', text) if pattern.match(match.group(1))]
    if not pins:
        sys.exit("scale_arc: no pin %s in %s" % (options.pin, options.source))

    # every timing group of the arc, early and late, and in each its delay or
    # constraint tables; transitions stay as they are
    pieces = []
    position = 0
    scaled = 0
    for pin in pins:
        start = pin.start()
        end = group_end(text, start)
        for timing in re.finditer(r"timing\(\) \{", text[start:end]):
            timing_start = start + timing.start()
            timing_end = group_end(text, timing_start)
            group = text[timing_start:timing_end]
            if ('related_pin : "%s";' % options.related not in group
                    or "timing_type : %s;" % options.type not in group):
                continue
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{", group):
                table_start = timing_start + table.start()
                table_end = group_end(text, table_start)
                pieces.append(text[position:table_start])
                pieces.append(scale_values(text[table_start:table_end], options.factor, options.offset))
                position = table_end
                scaled += 1
    if scaled == 0:
        sys.exit("scale_arc: %s has no %s arc from %s" % (options.pin, options.type, options.related))
    pieces.append(text[position:])

    with open(options.target, "w") as target:
        target.write("".join(pieces))
    print("scale_arc: %d tables of %s to %s (%s) scaled by %g and moved by %g"
          % (scaled, options.related, options.pin, options.type, options.factor, options.offset))


if __name__ == "__main__":
    main()
