#!/usr/bin/env python3
# ============================================================================
# metal_picture.py    Area touched by a metal-only change
# ============================================================================

import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter

BACKGROUND = (255, 255, 255)
CELL = (200, 200, 200)
MACRO = (120, 120, 120)
USED = (220, 30, 30)
UNUSED = (255, 140, 0)
VIA = (40, 40, 40)
HIGH = (230, 0, 230)
LAYER_COLORS = {
    "M1": ((0, 170, 190), "teal"),
    "M2": ((30, 70, 230), "blue"),
    "M3": ((0, 150, 40), "green"),
    "M4": ((140, 70, 20), "brown"),
}
HIGH_NAME = "magenta"

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "ESTCAP", "ORIGINAL",
               "PATTERN", "FIXEDBUMP", "FREQUENCY", "XTALK", "SHIELDNET"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    sys.exit(f"metal_picture: {message}")


# ============================================================================
# LEF
# ============================================================================

def read_tech(path):
    """Routing layers in order, and the two metals of each fixed via."""
    layers = []
    vias = {}
    layer = None
    via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2 and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
            layers.append(layer)
        elif words[0] == "VIA" and len(words) >= 2:
            via = (words[1], [])
            layer = None
        elif via and words[0] == "LAYER":
            via[1].append(words[1])
        elif via and words[0] == "END" and words[1:2] == [via[0]]:
            vias[via[0]] = [name for name in via[1] if name in layers]
            via = None
    for name, metals in vias.items():
        if len(metals) != 2:
            fail(f"via {name} in {path} joins {len(metals)} routing layers")
    return layers, vias


def read_masters(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
    return sizes, blocks


# ============================================================================
# DEF
# ============================================================================

def read_def(path, wanted, components_too):
    """Units, placed components and the route items of the wanted nets."""
    units = None
    components = {}
    vias = {}
    nets = {}
    section = None
    statement = None
    keep = False
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("VIAS "):
                    section = "VIAS"
                elif line.startswith("COMPONENTS ") and components_too:
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END "):
                section = None
                statement = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    components[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "VIAS":
                words = line.split()
                if words[:1] == ["-"]:
                    statement = words[1]
                    vias[statement] = []
                if statement:
                    for index, word in enumerate(words[:-1]):
                        if word == "LAYERS":
                            vias[statement] += [words[index + 1], words[index + 3]]
                        elif word == "RECT":
                            vias[statement].append(words[index + 1])
            else:
                words = line.split()
                if statement is None and words[:1] == ["-"]:
                    name = words[1].replace("\\", "")
                    keep = name in wanted
                    statement = [] if keep else ()
                    if keep:
                        nets[name] = None
                if keep:
                    statement += words
                if words and words[-1] == ";":
                    if keep:
                        nets[statement[1].replace("\\", "")] = statement
                    statement = None
                    keep = False
    if units is None:
        fail(f"no UNITS line in {path}")
    return units, components, vias, nets


def route_items(words, layers, via_metals):
    """Wires, patches and vias of one net statement, as comparable tuples."""
    items = []
    position = 2
    while position < len(words) and words[position] != "+":
        if words[position] != "(":
            raise ValueError(f"connection list at '{words[position]}'")
        position = words.index(")", position) + 1

    def number(word, last):
        if word == "*" and last is not None:
            return last
        return int(word)

    while position < len(words) and words[position] != ";":
        if words[position] != "+":
            raise ValueError(f"'{words[position]}' where an option was expected")
        keyword = words[position + 1]
        position += 2
        if keyword in NET_OPTIONS:
            while words[position] not in ("+", ";"):
                position += 1
            continue
        if keyword == "SHIELD":
            position += 1
        elif keyword not in ROUTE_KINDS:
            raise ValueError(f"option + {keyword}")
        first = True
        while words[position] not in ("+", ";"):
            if words[position] == "NEW":
                position += 1
            elif not first:
                raise ValueError(f"'{words[position]}' where NEW was expected")
            first = False
            layer = words[position]
            if layer not in layers:
                raise ValueError(f"layer '{layer}'")
            position += 1
            if words[position] == "TAPER":
                position += 1
            elif words[position] in ("TAPERRULE", "STYLE"):
                position += 2
            point = None
            while words[position] not in ("NEW", "+", ";"):
                word = words[position]
                if word == "(":
                    end = words.index(")", position)
                    values = words[position + 1:end]
                    if len(values) not in (2, 3):
                        raise ValueError(f"point ( {' '.join(values)} )")
                    last_x, last_y = (point[0], point[1]) if point else (None, None)
                    new = (number(values[0], last_x), number(values[1], last_y),
                           int(values[2]) if len(values) == 3 else None)
                    if point is not None:
                        ends = sorted([point, new], key=lambda p: (p[0], p[1], p[2] or 0))
                        items.append(("wire", layer) + tuple(ends))
                    point = new
                    position = end + 1
                elif word == "MASK":
                    position += 2
                elif word == "RECT":
                    if point is None or words[position + 1] != "(" or words[position + 6] != ")":
                        raise ValueError("RECT without a point before it")
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:position + 6])
                    items.append(("rect", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                    position += 7
                elif word == "VIRTUAL":
                    if words[position + 1] != "(" or words[position + 4] != ")":
                        raise ValueError("VIRTUAL without a point")
                    point = (int(words[position + 2]), int(words[position + 3]), None)
                    position += 5
                elif word in via_metals:
                    if point is None:
                        raise ValueError(f"via {word} without a point")
                    metals = via_metals[word]
                    if layer not in metals:
                        raise ValueError(f"via {word} on {layer}")
                    items.append(("via", min(metals, key=layers.index), point[0], point[1], word))
                    layer = metals[1] if layer == metals[0] else metals[0]
                    position += 1
                    if words[position] in ORIENTS:
                        position += 1
                else:
                    raise ValueError(f"'{word}' in a route on {layer}")
    return items


def read_patch(path):
    text = open(path).read()
    nets = set()
    for variable in ("metal_new_nets", "metal_branch_nets", "metal_full_nets"):
        match = re.search(r"^set\s+" + variable + r"\s+\{(.*?)^\}", text, re.S | re.M)
        if not match:
            fail(f"no {variable} in {path}")
        for line in match.group(1).splitlines():
            line = line.strip()
            if line:
                name = re.match(r"^\{+([^{}]+)\}", line)
                if not name:
                    fail(f"unreadable line in {variable} of {path}: {line}")
                nets.add(name.group(1))
    return nets


def read_binding(path):
    used = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "bind" or len(words) < 7:
            fail(f"{path}:{number}: unreadable binding line")
        spare, kind = words[1], words[2]
        cluster = re.match(r"^(.+)_" + re.escape(kind) + r"_\d+$", spare)
        if not cluster:
            fail(f"{path}:{number}: spare {spare} is not named as a {kind} of a cluster")
        used[spare] = cluster.group(1)
    if not used:
        fail(f"no bound spares in {path}")
    return used


# ============================================================================
# Picture
# ============================================================================

class Canvas:
    def __init__(self, area, width):
        self.x0, self.y0, x1, y1 = area
        self.scale = width / (x1 - self.x0)
        self.width = width
        self.height = max(1, int(round((y1 - self.y0) * self.scale)))
        self.rows = [bytearray(BACKGROUND * width) for _ in range(self.height)]

    def pixel_box(self, x0, y0, x1, y1):
        left = int((x0 - self.x0) * self.scale)
        right = int((x1 - self.x0) * self.scale)
        top = self.height - 1 - int((y1 - self.y0) * self.scale)
        bottom = self.height - 1 - int((y0 - self.y0) * self.scale)
        return left, top, right, bottom

    def fill(self, left, top, right, bottom, colour):
        left, right = max(0, left), min(self.width - 1, right)
        if left > right:
            return
        span = bytes(colour) * (right - left + 1)
        for row in range(max(0, top), min(self.height, bottom + 1)):
            self.rows[row][3 * left:3 * (right + 1)] = span

    def box(self, x0, y0, x1, y1, colour, filled=True, least=1):
        left, top, right, bottom = self.pixel_box(x0, y0, x1, y1)
        if right - left + 1 < least:
            left = (left + right + 1 - least) // 2
            right = left + least - 1
        if bottom - top + 1 < least:
            top = (top + bottom + 1 - least) // 2
            bottom = top + least - 1
        if filled:
            self.fill(left, top, right, bottom, colour)
        else:
            self.fill(left, top, right, top, colour)
            self.fill(left, bottom, right, bottom, colour)
            self.fill(left, top, left, bottom, colour)
            self.fill(right, top, right, bottom, colour)

    def thick(self, x0, y0, x1, y1, colour, pixels):
        left, top, right, bottom = self.pixel_box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        grow = pixels // 2
        self.fill(left - grow, top - grow, right - grow + pixels - 1, bottom - grow + pixels - 1, colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the change")
    parser.add_argument("--start-def", required=True, help="layout before the change")
    parser.add_argument("--binding", required=True)
    parser.add_argument("--patch", required=True, help="Tcl lists of the rerouted nets")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--margin", type=float, default=5.0, help="um around the touched area")
    parser.add_argument("--line", type=int, default=3, help="wire width in pixels")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.start_def, args.binding, args.patch, args.tech_lef] + args.lef:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if args.width < 100:
        fail("--width must be at least 100 pixels")

    layers, via_metals = read_tech(args.tech_lef)
    sizes, blocks = read_masters(args.lef)
    used = read_binding(args.binding)
    rerouted = read_patch(args.patch)

    units, components, def_vias, eco_nets = read_def(args.def_file, rerouted, True)
    _, _, start_vias, start_nets = read_def(args.start_def, rerouted, False)

    # Generated vias of each layout
    eco_metals = dict(via_metals)
    for name, names in def_vias.items():
        eco_metals[name] = [layer for layer in names if layer in layers][:2]
    start_metals = dict(via_metals)
    for name, names in start_vias.items():
        start_metals[name] = [layer for layer in names if layer in layers][:2]

    missing = sorted(spare for spare in used if spare not in components)
    if missing:
        fail(f"bound spares missing from {args.def_file}: {' '.join(missing)}")
    lost = sorted(name for name in rerouted if eco_nets.get(name) is None)
    if lost:
        fail(f"rerouted nets missing from {args.def_file}: {' '.join(lost)}")

    high_index = layers.index("M5")

    def top_layer(item):
        if item[0] == "via":
            return max(eco_metals[item[4]], key=layers.index)
        return item[1]

    # Items present only after the change
    new_items = []
    changed_nets = 0
    held_high = 0
    removed = 0
    for name in sorted(rerouted):
        try:
            after = Counter(route_items(eco_nets[name], layers, eco_metals))
            before = Counter(route_items(start_nets[name], layers, start_metals)) if start_nets.get(name) else Counter()
        except (ValueError, IndexError) as error:
            fail(f"unreadable routing statement of net {name}: {error}")
        added = after - before
        removed += sum((before - after).values())
        if added:
            changed_nets += 1
        new_items += list(added.elements())
        for item, count in (after & before).items():
            if layers.index(top_layer(item)) >= high_index:
                held_high += count

    def cell_box(name):
        master, x, y, orient = components[name]
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units, y / units, x / units + width, y / units + height

    # Touched area
    xs, ys = [], []
    for spare in used:
        x0, y0, x1, y1 = cell_box(spare)
        xs += [x0, x1]
        ys += [y0, y1]
    for item in new_items:
        if item[0] == "wire":
            xs += [item[2][0] / units, item[3][0] / units]
            ys += [item[2][1] / units, item[3][1] / units]
        elif item[0] == "rect":
            xs += [item[2] / units, item[4] / units]
            ys += [item[3] / units, item[5] / units]
        else:
            xs.append(item[2] / units)
            ys.append(item[3] / units)
    area = (min(xs) - args.margin, min(ys) - args.margin, max(xs) + args.margin, max(ys) + args.margin)
    canvas = Canvas(area, args.width)

    # Cells and macros
    clusters = set(used.values())
    unused = []
    cells = macros = 0
    for name, (master, _, _, _) in components.items():
        if master.startswith("FILLER"):
            continue
        x0, y0, x1, y1 = cell_box(name)
        if x1 < area[0] or x0 > area[2] or y1 < area[1] or y0 > area[3]:
            continue
        if master in blocks:
            canvas.box(x0, y0, x1, y1, MACRO)
            macros += 1
        elif name not in used:
            cells += 1
            canvas.box(x0, y0, x1, y1, CELL, filled=False)
            cluster = re.match(r"^(spare_.+)_[a-z0-9]+_\d+$", name)
            if cluster and cluster.group(1) in clusters:
                unused.append((x0, y0, x1, y1))

    # New wires by layer, then vias
    wires = Counter()
    patches = Counter()
    via_counts = Counter()
    high = 0
    for item in sorted(new_items, key=lambda entry: (entry[0] == "via", layers.index(entry[1]))):
        layer = top_layer(item)
        colour = HIGH if layers.index(layer) >= high_index else LAYER_COLORS[layer][0]
        high += colour == HIGH
        if item[0] == "via":
            via_counts[f"{item[1]}-{layer}"] += 1
            x, y = item[2] / units, item[3] / units
            canvas.thick(x, y, x, y, VIA if colour != HIGH else HIGH, args.line)
            continue
        if item[0] == "wire":
            wires[layer] += 1
            canvas.thick(item[2][0] / units, item[2][1] / units, item[3][0] / units, item[3][1] / units, colour, args.line)
        else:
            patches[layer] += 1
            canvas.thick(item[2] / units, item[3] / units, item[4] / units, item[5] / units, colour, 2)

    # Spares over the wires, grown to a size that shows at this scale
    least = args.line + 2
    for x0, y0, x1, y1 in unused:
        canvas.box(x0, y0, x1, y1, UNUSED, filled=False, least=least)
    for spare in used:
        canvas.box(*cell_box(spare), USED, least=least)
    canvas.write(args.png)

    # Summary
    print(f"area        ({area[0]:.2f}, {area[1]:.2f}) to ({area[2]:.2f}, {area[3]:.2f}) um, "
          f"{area[2] - area[0]:.2f} x {area[3] - area[1]:.2f} um, margin {args.margin:g} um")
    print(f"picture     {canvas.width} x {canvas.height} px at {canvas.scale:.2f} px/um in {args.png}")
    print(f"spares      {len(used)} used (red) and {len(unused)} unused (orange outline) in {len(clusters)} clusters")
    print(f"cells       {cells} outlined (grey), {macros} macros (dark grey), fillers left out")
    print(f"nets        {len(rerouted)} rerouted, {changed_nets} with wires not in the start layout, "
          f"{removed} items of the start layout gone (not drawn)")
    print(f"{'layer':<6}{'colour':<9}{'wires':>7}{'patches':>9}")
    for layer in layers:
        if layer in LAYER_COLORS or wires[layer] or patches[layer]:
            name = LAYER_COLORS[layer][1] if layer in LAYER_COLORS else HIGH_NAME
            print(f"{layer:<6}{name:<9}{wires[layer]:>7}{patches[layer]:>9}")
    print("vias        " + (", ".join(f"{pair} {count}" for pair, count in sorted(via_counts.items())) or "none")
          + " (dark grey)")
    print(f"M5 and up   {high} new items drawn in magenta, {held_high} held from the start layout")


if __name__ == "__main__":
    main()
