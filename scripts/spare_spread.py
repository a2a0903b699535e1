#!/usr/bin/env python3
# ============================================================================
# spare_spread.py    Where each unit lies, and the spares within reach
# ============================================================================

import argparse
import os
import re
import sys
from collections import OrderedDict, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_plan import REGIONS, Plan, read_lef  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
BANK_MASTER = "fakeram_256x128"
GRID_STEP = 0.5
FILLERS = ("FILLER", "DECAP", "TAPCELL")


def read_def(path, macros):
    units = None
    rows = []
    cells = {}
    inside = False
    for line in open(path):
        if units is None:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
            continue
        if line.startswith("ROW "):
            words = line.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, count, step))
            continue
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = COMPONENT.match(line)
            if match:
                name, master = match.group(1).replace("\\", ""), match.group(2)
                if master not in macros:
                    raise SystemExit(f"{path}: {master} of {name} is in no LEF")
                width, height = macros[master]["size"]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                cells[name] = (master, x, y, width, height)
    if units is None or not rows or not cells:
        raise SystemExit(f"{path}: no units, rows or components")
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:])) / units
    x0 = min(x for x, _, _, _ in rows) / units
    y0 = min(y for _, y, _, _ in rows) / units
    x1 = max(x + count * step for x, _, count, step in rows) / units
    y1 = max(y for _, y, _, _ in rows) / units + row_height
    return (x0, y0, x1, y1), cells


class Floorplan:
    def __init__(self, core, cells):
        self.core = core
        banks = sorted((x, y, width, height) for master, x, y, width, height in cells.values()
                       if master == BANK_MASTER)
        if len(banks) != 8:
            raise SystemExit(f"{len(banks)} instances of {BANK_MASTER}, 8 expected")
        self.bottom = min(y for _, y, _, _ in banks)
        self.top = max(y + height for _, y, _, height in banks)
        self.channels = [(banks[2 * pair][0] + banks[2 * pair][2], banks[2 * pair + 1][0]) for pair in range(4)]
        x0, y0, x1, y1 = core
        width = x1 - x0
        self.rectangles = OrderedDict()
        for lane in range(4):
            self.rectangles[f"lane{lane}"] = (x0 + lane * width / 4, y0, x0 + (lane + 1) * width / 4, self.bottom)
        for channel, (west, east) in enumerate(self.channels):
            self.rectangles[f"channel{channel}"] = (west, self.bottom, east, self.top)
        for third, name in enumerate(("north_west", "north_middle", "north_east")):
            self.rectangles[name] = (x0 + third * width / 3, self.top, x0 + (third + 1) * width / 3, y1)

    def region(self, x, y):
        x0, _, x1, _ = self.core
        width = x1 - x0
        if y < self.bottom:
            lane = int((x - x0) // (width / 4))
            return f"lane{lane}" if 0 <= lane < 4 else None
        if y > self.top:
            third = int((x - x0) // (width / 3))
            return ("north_west", "north_middle", "north_east")[third] if 0 <= third < 3 else None
        for channel, (west, east) in enumerate(self.channels):
            if west <= x <= east:
                return f"channel{channel}"
        return None


def read_need(path):
    """Counts by unit and type from the need report's table."""
    need = OrderedDict()
    header = None
    for line in open(path):
        words = line.split()
        if header is None:
            if words and words[0] == "unit":
                header = words[1:]
            continue
        if not words:
            break
        if words[0] == "total":
            continue
        if len(words) != len(header) + 1 or not all(word.isdigit() for word in words[1:]):
            raise SystemExit(f"{path}: unparsed table line: {line.rstrip()}")
        need[words[0]] = {kind: int(value) for kind, value in zip(header, words[1:])
                          if kind != "gates" and int(value) > 0}
    if header is None or not need:
        raise SystemExit(f"{path}: no need table")
    return need


def farthest(rectangle, points):
    """Largest Manhattan distance from a point of the rectangle to the
    nearest of the points, on a grid of GRID_STEP."""
    x0, y0, x1, y1 = rectangle
    xs = numpy.arange(x0, x1 + GRID_STEP / 2, GRID_STEP)
    ys = numpy.arange(y0, y1 + GRID_STEP / 2, GRID_STEP)
    grid_x, grid_y = numpy.meshgrid(numpy.minimum(xs, x1), numpy.minimum(ys, y1))
    grid = numpy.stack([grid_x.ravel(), grid_y.ravel()], axis=1)
    best = numpy.full(len(grid), numpy.inf)
    for start in range(0, len(points), 256):
        chunk = points[start:start + 256]
        distance = (numpy.abs(grid[:, None, 0] - chunk[None, :, 0])
                    + numpy.abs(grid[:, None, 1] - chunk[None, :, 1])).min(axis=1)
        best = numpy.minimum(best, distance)
    return float(best.max())


def assign(need, offers, cost):
    """Spares of one type for every unit at once, none counted twice: a flow
    from units to the regions within their reach, nearest regions first
    (successive shortest paths)."""
    units = [unit for unit in need if need[unit] > 0]
    edges = []
    choices = {}

    def add(start, end, room, price):
        edges.append([start, end, room, price, len(edges) + 1])
        edges.append([end, start, 0, -price, len(edges) - 1])
        return len(edges) - 1

    for unit in units:
        add("source", unit, need[unit], 0.0)
        for region, count in offers[unit].items():
            choices[(unit, region)] = add(unit, region, count, cost[(unit, region)])
    for region in {region for unit in units for region in offers[unit]}:
        add(region, "sink", sum(offers[unit].get(region, 0) for unit in units), 0.0)
    while True:
        distance = {"source": 0.0}
        via = {}
        for _ in range(len(edges)):
            changed = False
            for index, (start, end, room, price, _) in enumerate(edges):
                if room > 0 and start in distance and distance[start] + price < distance.get(end, float("inf")) - 1e-9:
                    distance[end] = distance[start] + price
                    via[end] = index
                    changed = True
            if not changed:
                break
        if "sink" not in distance:
            break
        path = []
        node = "sink"
        while node != "source":
            path.append(via[node])
            node = edges[via[node]][0]
        amount = min(edges[index][2] for index in path)
        for index in path:
            edges[index][2] -= amount
            edges[edges[index][4]][2] += amount
    used = defaultdict(int, {key: edges[back][2] for key, back in choices.items()})
    found = {unit: sum(used[(unit, region)] for region in offers[unit]) for unit in units}
    return found, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout that the units are read from")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--need", required=True, help="report of scripts/spare_need.py")
    parser.add_argument("--serve", action="append", default=[],
                        help="UNIT=OTHER: the need of UNIT, which has no cells of its own, is met near OTHER")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    plan = Plan(args.plan)
    macros = read_lef(args.lef)
    core, cells = read_def(args.def_file, macros)
    floorplan = Floorplan(core, cells)
    need = read_need(args.need)
    served = dict(word.split("=", 1) for word in args.serve)
    problems = []

    lines = [f"layout         {args.def_file}", f"plan           {args.plan}", f"need           {args.need}",
             f"core           ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um",
             f"bank row       y {floorplan.bottom:.2f} to {floorplan.top:.2f} um", "",
             f"{'region':<14} {'x from':>8} {'x to':>8} {'y from':>8} {'y to':>8} {'cells um2':>10}  "
             + " ".join(f"{kind:>6}" for kind in plan.types)]
    cell_area = defaultdict(float)
    for name, (master, x, y, width, height) in cells.items():
        if master.startswith(FILLERS) or master == BANK_MASTER or master.startswith("fake"):
            continue
        cell_area[floorplan.region(x + width / 2, y + height / 2)] += width * height
    for region, (x0, y0, x1, y1) in floorplan.rectangles.items():
        lines.append(f"{region:<14} {x0:>8.2f} {x1:>8.2f} {y0:>8.2f} {y1:>8.2f} {cell_area[region]:>10.1f}  "
                     + " ".join(f"{plan.count(region, kind):>6}" for kind in plan.types))
    lines.append(f"{'none':<14} {'':>8} {'':>8} {'':>8} {'':>8} {cell_area[None]:>10.1f}")

    # Cells of each unit by the unit's instance path
    placed = {}
    lines += ["", "cells named with each unit's instance path: their box, the box of the middle 90% in x and y, "
                  "and the regions that hold their centres",
              f"{'unit':<22} {'cells':>6} {'x from':>8} {'x to':>8} {'y from':>8} {'y to':>8} "
              f"{'x 5%':>8} {'x 95%':>8} {'y 5%':>8} {'y 95%':>8}  regions (cells)"]
    for unit in need:
        if unit in served:
            continue
        prefix = unit + "."
        points = [(x + width / 2, y + height / 2) for name, (master, x, y, width, height) in cells.items()
                  if name.startswith(prefix)]
        if not points:
            problems.append(f"unit {unit} has no cell in the layout")
            continue
        placed[unit] = numpy.array(points)
        regions = defaultdict(int)
        for x, y in points:
            regions[floorplan.region(x, y)] += 1
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        middle = [numpy.percentile(xs, 5), numpy.percentile(xs, 95), numpy.percentile(ys, 5), numpy.percentile(ys, 95)]
        lines.append(f"{unit:<22} {len(points):>6} {min(xs):>8.2f} {max(xs):>8.2f} {min(ys):>8.2f} {max(ys):>8.2f} "
                     + " ".join(f"{value:>8.2f}" for value in middle) + "  "
                     + ", ".join(f"{region or 'none'} {count}" for region, count in
                                 sorted(regions.items(), key=lambda item: -item[1])))

    # Regions wholly within reach of each unit's cells
    lines += ["", f"farthest point of each region from the nearest cell of a unit (um, Manhattan, "
                  f"{GRID_STEP} um grid); * within the reach of {plan.reach} um",
              f"{'unit':<22} " + " ".join(f"{region[:12]:>12}" for region in REGIONS)]
    within = {}
    cost = {}
    for unit, points in placed.items():
        distances = {region: farthest(floorplan.rectangles[region], points) for region in REGIONS}
        within[unit] = [region for region in REGIONS if distances[region] <= plan.reach]
        cost.update({(unit, region): distances[region] for region in REGIONS})
        lines.append(f"{unit:<22} " + " ".join(
            f"{distances[region]:>11.1f}{'*' if region in within[unit] else ' '}" for region in REGIONS))
    for unit, other in served.items():
        if other not in within:
            problems.append(f"{unit} is served near {other}, which has no cells")
        else:
            within[unit] = within[other]
            cost.update({(unit, region): cost[(other, region)] for region in REGIONS})

    # Every unit's need at once, each spare counted once
    kinds = list(plan.types) + ["registers"]
    flop_types = [kind for kind, (master, _) in plan.types.items() if master.startswith(("SDF", "DFF"))]
    lines += ["", f"{'unit':<22} {'type':<10} {'need':>5} {'found':>6}  regions used"]
    for kind in kinds:
        offered_as = flop_types if kind == "registers" else [kind]
        demand = {unit: counts.get(kind, 0) for unit, counts in need.items() if unit in within}
        offers = {unit: {region: sum(plan.count(region, name) for name in offered_as)
                         for region in within[unit] if sum(plan.count(region, name) for name in offered_as)}
                  for unit in demand}
        found, used = assign(demand, offers, cost)
        for unit, amount in demand.items():
            if amount == 0:
                continue
            text = ", ".join(f"{region} {used[(unit, region)]}" for region in offers[unit] if used[(unit, region)])
            lines.append(f"{unit:<22} {kind:<10} {amount:>5} {found[unit]:>6}  {text}")
            if found[unit] < amount:
                problems.append(f"{unit} needs {amount} {kind} and finds {found[unit]} within {plan.reach} um")
    for unit, counts in need.items():
        for kind in counts:
            if kind not in kinds:
                problems.append(f"{unit} needs {kind}, which the plan has no type for")

    lines += [f"FAIL  {problem}" for problem in problems]
    if not problems:
        lines.append(f"PASS  every unit finds its need within {plan.reach} um, no spare counted twice")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
