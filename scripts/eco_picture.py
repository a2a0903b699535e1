#!/usr/bin/env python3
# ============================================================================
# eco_picture.py    Picture of the cells that an ECO added and removed
# ============================================================================
"""Draws the die, its macros, the cells that the ECO added (red) and those
that it removed (blue) as a PNG, one pixel per scale step."""

import argparse
import re
import struct
import zlib

MACRO = (150, 150, 150)
OUTLINE = (90, 90, 90)
ADDED = (220, 30, 30)
REMOVED = (40, 90, 230)
BACKGROUND = (255, 255, 255)


def read_def(path):
    die = None
    units = 1000
    components = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = pattern.match(line)
                if match:
                    components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)),
                                                                  int(match.group(4)), match.group(5))
    return die, units, components


def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_report(path):
    added = []
    section = ""
    for line in open(path):
        if line.startswith("#"):
            section = line.strip()
            continue
        words = line.split()
        if section.startswith("# cells added") and len(words) >= 4:
            added.append((float(words[2]), float(words[3])))
    return added


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the ECO")
    parser.add_argument("--start-def", required=True, help="layout before the ECO")
    parser.add_argument("--report", required=True, help="the ECO stage's list of added and removed cells")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    die, units, components = read_def(args.def_file)
    _, _, start_components = read_def(args.start_def)
    sizes = read_sizes(args.lef)
    added = read_report(args.report)
    removed = [name for name in start_components if name not in components
               and not start_components[name][0].startswith(("FILLER", "TAPCELL", "DECAP"))]
    if not added or die is None:
        raise SystemExit("eco picture: no added cells or no die area")

    scale = args.width / ((die[2] - die[0]) / units)
    width = args.width
    height = int(round((die[3] - die[1]) / units * scale))
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def box(x0, y0, x1, y1, colour, fill=True):
        left, right = int(x0 * scale), min(width - 1, int(x1 * scale))
        top, bottom = height - 1 - min(height - 1, int(y1 * scale)), height - 1 - int(y0 * scale)
        for row in range(max(0, top), min(height, bottom + 1)):
            for column in range(max(0, left), right + 1):
                if fill or row in (top, bottom) or column in (left, right):
                    pixels[row][column] = colour

    box(0, 0, (die[2] - die[0]) / units, (die[3] - die[1]) / units, OUTLINE, fill=False)
    for name, (master, x, y, orient) in components.items():
        if master.startswith("fake"):
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            box(x / units, y / units, x / units + size_x, y / units + size_y, MACRO)
    mark = 1.2
    for name in removed:
        _, x, y, _ = start_components[name]
        box(x / units - mark, y / units - mark, x / units + mark, y / units + mark, REMOVED)
    for x, y in added:
        box(x - mark, y - mark, x + mark, y + mark, ADDED)
    write_png(args.png, width, height, pixels)
    print(f"eco picture: {len(added)} added (red), {len(removed)} removed (blue) in {args.png}")


if __name__ == "__main__":
    main()
