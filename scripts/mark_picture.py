#!/usr/bin/env python3
# ============================================================================
# mark_picture.py    Spare cell clusters marked on a layout picture
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

CLUSTER = re.compile(r"^(spare_[a-z_]+?\d*_\d+)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MARK = (255, 255, 255, 255)
EDGE = (230, 30, 200, 255)


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"mark_picture: {path} is not a PNG file")
    position = 8
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += length + 12
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"mark_picture: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 4 if color == 6 else 3
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[x] = (line[x] + near[2]) & 255
            elif kind != 0:
                sys.exit(f"mark_picture: unknown PNG filter {kind}")
        rows.append(line)
        previous = line
    pixels = [[tuple(row[x * channels:(x + 1) * channels]) + ((255,) if channels == 3 else ()) for x in range(width)]
              for row in rows]
    return width, height, pixels


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def clusters_of(def_path):
    units = None
    points = {}
    in_components = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = COMPONENT.match(line)
            if match:
                cluster = CLUSTER.match(match.group(1))
                if cluster:
                    points.setdefault(cluster.group(1), []).append((int(match.group(3)), int(match.group(4))))
    if units is None:
        sys.exit(f"mark_picture: no UNITS line in {def_path}")
    return {name: (sum(x for x, _ in cells) / len(cells) / units, sum(y for _, y in cells) / len(cells) / units)
            for name, cells in points.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, pixels = read_png(args.png)
    clusters = clusters_of(args.def_path)
    if not clusters:
        sys.exit(f"mark_picture: no spare cells in {args.def_path}")
    x0, y0, x1, y1 = args.area
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    # A ring of 9 pixels around each cluster's centre
    for x, y in clusters.values():
        px = int(round((x - x0) * scale_x))
        py = int(round((y1 - y) * scale_y))
        for dy in range(-4, 5):
            for dx in range(-4, 5):
                ring = max(abs(dx), abs(dy))
                if ring < 3 or not (0 <= px + dx < width and 0 <= py + dy < height):
                    continue
                pixels[py + dy][px + dx] = EDGE if ring == 4 else MARK
    write_png(args.out, width, height, pixels)
    print(f"mark_picture: {len(clusters)} spare clusters marked in {args.out}")


if __name__ == "__main__":
    main()
