#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SCALE = 2
MARGIN = 10
LABEL = 28
BAR = 14

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}

# colour scale from no drop to the limit, and the colour above it
STOPS = np.array([[48, 18, 59], [50, 101, 223], [26, 188, 212], [93, 241, 113],
                  [222, 224, 52], [250, 131, 33]], dtype=float)
OVER = np.array([255, 0, 160], dtype=np.uint8)
BACKGROUND = np.array([255, 255, 255], dtype=np.uint8)
EMPTY = np.array([236, 236, 236], dtype=np.uint8)
MACRO = np.array([96, 96, 96], dtype=np.uint8)
INK = np.array([0, 0, 0], dtype=np.uint8)


class MapError(Exception):
    pass


def colours(shares):
    position = np.clip(shares, 0.0, 1.0) * (len(STOPS) - 1)
    low = np.minimum(position.astype(int), len(STOPS) - 2)
    weight = (position - low)[..., None]
    result = (STOPS[low] * (1 - weight) + STOPS[low + 1] * weight).astype(np.uint8)
    result[shares > 1.0] = OVER
    return result


def text(image, x, y, words, size=2):
    for character in words:
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise MapError(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = INK
        x += 6 * size


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# layout

def die_and_macros(def_path, lef_path):
    text_of_def = def_path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text_of_def, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text_of_def, re.M)
    if not units or not die:
        raise MapError(f"{def_path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    sizes = {match.group(1): (float(match.group(2)), float(match.group(3)))
             for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef_path.read_text(), re.M | re.S)}
    if not sizes:
        raise MapError(f"{lef_path}: no MACRO with a SIZE")
    macros = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text_of_def, re.M):
        name, master, x, y, orient = match.groups()
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    if not macros:
        raise MapError(f"{def_path}: no instance of {', '.join(sorted(sizes))}")
    return tuple(int(value) / scale for value in die.groups()), macros


def drops(path, net, supply):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise MapError(f"{path}: {error}")
    if not rows:
        raise MapError(f"{path}: no rows")
    points = []
    for number, row in enumerate(rows, start=2):
        try:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
        except (KeyError, TypeError, ValueError):
            raise MapError(f"{path}: line {number} unparsed: {row}")
        points.append((row["Instance"].replace("\\", ""), x, y, supply - volts if net == "VDD" else volts))
    return points


def panel(points, die, macros, limit_volts):
    width = int(round((die[2] - die[0]) * SCALE))
    height = int(round((die[3] - die[1]) * SCALE))
    worst = np.full((height, width), -1.0)
    marks = []
    for name, x, y, drop in points:
        column = min(max(int((x - die[0]) * SCALE), 0), width - 1)
        row = min(max(int((die[3] - y) * SCALE), 0), height - 1)
        if name in macros:
            marks.append((name, row, column, drop))
        else:
            worst[row, column] = max(worst[row, column], drop)
    missing = sorted(set(macros) - {name for name, _, _, _ in marks})
    if missing:
        raise MapError(f"no voltage for {', '.join(missing)}")
    # close the gaps between cells narrower than two pixels
    for _ in range(2):
        padded = np.pad(worst, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        worst = np.where(worst < 0, around, worst)
    image = np.empty((height, width, 3), dtype=np.uint8)
    image[:] = EMPTY
    filled = worst >= 0
    image[filled] = colours(worst[filled] / limit_volts)
    for left, low, right, high in macros.values():
        image[int((die[3] - high) * SCALE):int((die[3] - low) * SCALE), int((left - die[0]) * SCALE):int((right - die[0]) * SCALE)] = MACRO
    # each macro is reported at one point, drawn as a square 10 um across
    reach = 5 * SCALE
    for _, row, column, drop in marks:
        image[max(row - reach, 0):row + reach, max(column - reach, 0):column + reach] = INK
        image[max(row - reach + 2, 0):row + reach - 2, max(column - reach + 2, 0):column + reach - 2] = colours(np.array(drop / limit_volts))
    return image


def main():
    parser = argparse.ArgumentParser(description="Picture of the static drop of each rail from a sign-off ir run.")
    parser.add_argument("ir", help="ir folder of a sign-off run, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that gives the die and the places of the macros")
    parser.add_argument("--lef", required=True, help="LEF of the hardened blocks")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage")
    parser.add_argument("--limit", type=float, required=True, help="drop in percent at the top of the scale")
    arguments = parser.parse_args()

    try:
        die, macros = die_and_macros(Path(arguments.def_path), Path(arguments.lef))
        limit_volts = arguments.supply * arguments.limit / 100
        panels = []
        for net in ("VDD", "VSS"):
            points = drops(Path(arguments.ir) / f"{net}.voltage.csv", net, arguments.supply)
            worst = max(drop for _, _, _, drop in points)
            image = panel(points, die, macros, limit_volts)
            title = f"{net} {100 * worst / arguments.supply:.2f}% {1000 * worst:.2f} mV"
            panels.append((title, image))
            print(f"drop map {net}: {len(points)} points, worst {title[4:]}")
    except MapError as error:
        print(f"drop map fail: {error}")
        return 1

    width = max(image.shape[1] for _, image in panels) + 2 * MARGIN
    height = sum(image.shape[0] + LABEL for _, image in panels) + BAR + LABEL + 3 * MARGIN
    canvas = np.empty((height, width, 3), dtype=np.uint8)
    canvas[:] = BACKGROUND
    y = MARGIN
    for title, image in panels:
        text(canvas, MARGIN, y + 6, title)
        y += LABEL
        canvas[y:y + image.shape[0], MARGIN:MARGIN + image.shape[1]] = image
        y += image.shape[0] + MARGIN

    # scale from 0 to the limit, then the colour above it
    span = width - 2 * MARGIN - 60
    canvas[y:y + BAR, MARGIN:MARGIN + span] = colours(np.linspace(0, 1, span))[None, :, :]
    canvas[y:y + BAR, MARGIN + span + 10:MARGIN + span + 60] = OVER
    text(canvas, MARGIN, y + BAR + 6, "0")
    limit_words = f"{arguments.limit:g}% {1000 * limit_volts:.1f} mV"
    text(canvas, MARGIN + span - 12 * len(limit_words), y + BAR + 6, limit_words)

    write_png(Path(arguments.png), canvas)
    print(f"drop map: {arguments.png} written, {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
