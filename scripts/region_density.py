#!/usr/bin/env python3
# ============================================================================
# region_density.py    Cell density and routed track use by floorplan region
# ============================================================================

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import Unreadable, plain, read_lef_sizes, read_settings, setting  # noqa: E402

LANES = 4
BANK_HEIGHT = 84.0
ROW_GRID = 2.16
PITCH = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
VERTICAL = {"M1", "M3", "M5", "M7"}
BIN = 6.0


# ============================================================================
# Regions of the plan
# ============================================================================

def snap(value, step):
    return round(value / step) * step


def plan_regions(settings, macros):
    margin = setting(settings, "CORE_MARGIN")
    width = setting(settings, "CORE_WIDTH")
    height = setting(settings, "CORE_HEIGHT")
    halo = setting(settings, "MACRO_HALO")
    x0, y0, x1, y1 = margin, margin, margin + width, margin + height

    banks = sorted((box for name, box in macros.items() if name.startswith("g_bank")), key=lambda box: box[0])
    if len(banks) != 8:
        raise Unreadable(f"{len(banks)} bank SRAMs placed, not 8")
    row_y0 = min(box[1] for box in banks)
    row_y1 = max(box[3] for box in banks)

    regions = []
    slice_width = width / LANES
    for lane in range(LANES):
        regions.append((f"south, lane {lane}", x0 + lane * slice_width, y0, x0 + (lane + 1) * slice_width, row_y0))
    for bank in range(4):
        left, right = banks[2 * bank], banks[2 * bank + 1]
        regions.append((f"channel {bank}", left[2], row_y0, right[0], row_y1))
    regions.append(("row sides and gaps", None, row_y0, None, row_y1))
    third = width / 3
    for part, label in enumerate(("west", "middle", "east")):
        regions.append((f"north, {label}", x0 + part * third, row_y1, x0 + (part + 1) * third, y1))
    return (x0, y0, x1, y1), regions, banks, halo


def region_of(regions, x, y):
    for name, rx0, ry0, rx1, ry1 in regions:
        if rx0 is None:
            continue
        if rx0 <= x < rx1 and ry0 <= y < ry1:
            return name
    for name, rx0, ry0, rx1, ry1 in regions:
        if rx0 is None and ry0 <= y < ry1:
            return name
    return "outside"


# ============================================================================
# Layout
# ============================================================================

def read_layout(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    if not rows:
        raise Unreadable(f"{path}: no rows")

    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: no COMPONENTS section")
    cells = []
    macros = {}
    for statement in body.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        w, h = sizes[master]
        x, y = int(x) / scale, int(y) / scale
        if master.startswith("fake"):
            macros[plain(name)] = (x, y, x + w, y + h)
        elif not master.startswith(("FILLER", "DECAP")):
            cells.append((plain(name), master, x + w / 2, y + h / 2, w * h))

    wires = []
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if nets:
        for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+) (?:\d+ )?((?:\( [-\d* ]+ \) ?){2})", nets.group(1)):
            if layer not in PITCH:
                continue
            coords = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            (ax, ay), (bx, by) = coords
            ax, ay = int(ax) / scale, int(ay) / scale
            bx = ax if bx == "*" else int(bx) / scale
            by = ay if by == "*" else int(by) / scale
            wires.append((layer, ax, ay, bx, by))
    return rows, cells, macros, wires


def unit_of(name):
    match = re.match(r"(g_\w+)\[(\d+)\]\.(u_\w+)", name)
    if match:
        return f"{match.group(1)}[{match.group(2)}].{match.group(3)}"
    match = re.match(r"(u_\w+)", name)
    return match.group(1) if match else "top and flow cells"


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="cell density and routed track use by floorplan region")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--units", action="store_true", help="also list each region's cell area by unit")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        rows, cells, macros, wires = read_layout(args.def_file, sizes)
        core, regions, banks, halo = plan_regions(settings, macros)
    except (OSError, Unreadable, ValueError, KeyError) as problem:
        print(f"region_density: {type(problem).__name__}: {problem}")
        return 1

    names = [region[0] for region in regions] + ["outside"]
    row_area = dict.fromkeys(names, 0.0)
    cell_area = dict.fromkeys(names, 0.0)
    by_unit = {name: {} for name in names}
    step = 1.08
    for x, y, length in rows:
        position = x
        while position < x + length - 1e-6:
            piece = min(step, x + length - position)
            row_area[region_of(regions, position + piece / 2, y + 0.135)] += piece * 0.27
            position += piece
    for name, master, x, y, area in cells:
        region = region_of(regions, x, y)
        cell_area[region] += area
        unit = unit_of(name)
        by_unit[region][unit] = by_unit[region].get(unit, 0.0) + area

    # Track use: routed length on a layer over the track length the region
    # offers on it, in bins so that hot spots show beside the average
    x0, y0, x1, y1 = core
    columns = int((x1 - x0) / BIN) + 1
    lines = int((y1 - y0) / BIN) + 1
    used = {}
    for layer, ax, ay, bx, by in wires:
        length = abs(bx - ax) + abs(by - ay)
        if length == 0:
            continue
        pieces = max(1, int(length / 1.0))
        for index in range(pieces):
            fraction = (index + 0.5) / pieces
            px, py = ax + (bx - ax) * fraction, ay + (by - ay) * fraction
            key = (layer, int((px - x0) / BIN), int((py - y0) / BIN))
            used[key] = used.get(key, 0.0) + length / pieces
    capacity = {layer: BIN * BIN / pitch for layer, pitch in PITCH.items()}

    print(f"Layout {args.def_file}, core {x1 - x0:.2f} x {y1 - y0:.2f} um")
    print()
    header = f"{'Region':<20} {'Rows um2':>9} {'Cells um2':>9} {'Density':>8}"
    layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
    header += "".join(f" {layer + ' avg/max':>12}" for layer in layers)
    print(header)
    for name, rx0, ry0, rx1, ry1 in regions + [("outside", None, None, None, None)]:
        if not row_area[name] and not cell_area[name]:
            density = "-"
        else:
            density = f"{100 * cell_area[name] / row_area[name]:.1f}%" if row_area[name] else "no rows"
        line = f"{name:<20} {row_area[name]:>9.0f} {cell_area[name]:>9.0f} {density:>8}"
        for layer in layers:
            shares = []
            for column in range(columns):
                for band in range(lines):
                    cx, cy = x0 + (column + 0.5) * BIN, y0 + (band + 0.5) * BIN
                    if region_of(regions, cx, cy) == name:
                        shares.append(used.get((layer, column, band), 0.0) / capacity[layer])
            line += f" {(100 * sum(shares) / len(shares)) if shares else 0:>5.0f}/{(100 * max(shares)) if shares else 0:>4.0f}% "
        print(line)
    total_rows = sum(row_area.values())
    total_cells = sum(cell_area.values())
    print(f"{'all':<20} {total_rows:>9.0f} {total_cells:>9.0f} {100 * total_cells / total_rows:>7.1f}%")
    print()
    print(f"Track use in {BIN:.0f} um bins: routed length over the bin's track length on the layer,")
    print("region average and worst bin; supply straps and macro blockages are not taken off the tracks.")

    if args.units:
        for name in names:
            if not by_unit[name]:
                continue
            print()
            print(f"{name}:")
            for unit, area in sorted(by_unit[name].items(), key=lambda item: -item[1])[:12]:
                print(f"  {unit:<36} {area:>8.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
