#!/usr/bin/env python3
# ============================================================================
# lane_pins.py    Lane pin order view and its floorplan check
# ============================================================================

import argparse
import re
import sys

LANES = 4
LANE_PIN = re.compile(r"(creq(\d)_(valid|id|addr|credit)|rx_(side|data|clk)(\d))(\[\d+\])?$")
COLUMNS = ["lane", "order", "pin", "edge", "x_um", "y_um", "layer"]

# Request (1 + 5 + 42 + 1) and rx (9 + 64 + 1) pins of one lane
LANE_PINS = 123
RX_PINS = 74


class Unreadable(Exception):
    pass


def lane_of(name):
    match = LANE_PIN.match(name)
    if not match:
        return None
    return int(match.group(2) if match.group(2) is not None else match.group(5))


# ============================================================================
# View from the layout
# ============================================================================

def read_pins(path):
    units = None
    die = None
    pins = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS "):
                break
        else:
            raise Unreadable(f"{path}: no PINS section")
        if units is None or die is None:
            raise Unreadable(f"{path}: no UNITS or DIEAREA ahead of the pins")

        statement = ""
        for line in handle:
            if line.startswith("END PINS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            name = re.search(r"^\s*- (\S+)", statement)
            if not name:
                raise Unreadable(f"{path}: cannot read pin '{statement.strip()[:80]}'")
            pin = name.group(1).replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if lane_of(pin) is not None:
                if not layer or not place:
                    raise Unreadable(f"{path}: pin {pin} has no layer or place")
                pins.append((pin, layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units))
            statement = ""
        else:
            raise Unreadable(f"{path}: PINS section does not end")
    return [value / units for value in die], pins


def edge_of(die, x, y):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def write_view(args):
    die, pins = read_pins(args.def_file)
    rows = []
    for lane in range(LANES):
        mine = sorted((x, y, pin, layer) for pin, layer, x, y in pins if lane_of(pin) == lane)
        for order, (x, y, pin, layer) in enumerate(mine):
            rows.append([str(lane), str(order), pin, edge_of(die, x, y), f"{x:.3f}", f"{y:.3f}", layer])
    widths = [max(len(column), *(len(row[i]) for row in rows)) if rows else len(column)
              for i, column in enumerate(COLUMNS)]
    with open(args.out, "w") as handle:
        handle.write(f"# Lane pin order of marinera, written by scripts/lane_pins.py from {args.def_file}")
        handle.write(f"{', run ' + args.run if args.run else ''}{', commit ' + args.commit if args.commit else ''}\n")
        handle.write("# One row a pin, lanes in channel order, each lane west to east, positions in um\n")
        for row in [COLUMNS] + rows:
            handle.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    print(f"lane pins: {len(rows)} pins of {LANES} lanes written to {args.out}")
    return 0


# ============================================================================
# Check of the view
# ============================================================================

def read_view(path):
    rows = []
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split() != COLUMNS:
        raise Unreadable(f"{path}: no header {' '.join(COLUMNS)}")
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(COLUMNS):
            raise Unreadable(f"{path}: cannot read '{line.strip()}'")
        try:
            rows.append({"lane": int(words[0]), "order": int(words[1]), "pin": words[2], "edge": words[3],
                         "x": float(words[4]), "y": float(words[5]), "layer": words[6]})
        except ValueError:
            raise Unreadable(f"{path}: cannot read '{line.strip()}'")
    return rows


class Verdict:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, passed, detail):
        if passed:
            self.passed += 1
            print(f"pass  {name:<22} {detail}")
        else:
            self.failed += 1
            print(f"FAIL  {name:<22} {detail}")


def spec_order(lane):
    names = [f"creq{lane}_valid"] + [f"creq{lane}_id[{bit}]" for bit in range(4, -1, -1)]
    names += [f"creq{lane}_addr[{bit}]" for bit in range(41, -1, -1)] + [f"creq{lane}_credit"]
    names += [f"rx_side{lane}[{bit}]" for bit in range(8, -1, -1)]
    names += [f"rx_data{lane}[{bit}]" for bit in range(63, 36, -1)] + [f"rx_clk{lane}"]
    names += [f"rx_data{lane}[{bit}]" for bit in range(36, -1, -1)]
    return names


def check_view(args):
    verdict = Verdict()
    try:
        rows = read_view(args.view)
    except (OSError, Unreadable) as problem:
        verdict.check("readable", False, str(problem))
        return 1

    lanes = {lane: [row for row in rows if row["lane"] == lane] for lane in range(LANES)}
    strays = [row["pin"] for row in rows if row["lane"] not in lanes]
    verdict.check("lanes", not strays, f"{LANES} lanes" + (f", rows of other lanes: {strays[:5]}" if strays else ""))

    wrong_lane = [f"{row['pin']} in lane {row['lane']}" for row in rows if lane_of(row["pin"]) != row["lane"]]
    verdict.check("lane membership", not wrong_lane, f"{len(rows)} pins" + (f", misfiled: {wrong_lane[:5]}" if wrong_lane else ""))

    away = [f"{row['pin']} on {row['edge']}" for row in rows if row["edge"] != "south"]
    verdict.check("south edge", not away, f"{len(rows) - len(away)} of {len(rows)} pins south" + (f": {away[:5]}" if away else ""))

    for lane, mine in lanes.items():
        names = {row["pin"] for row in mine}
        missing = sorted(set(spec_order(lane)) - names)
        verdict.check(f"lane {lane} pins", len(mine) == LANE_PINS and not missing,
                      f"{len(mine)} pins, want {LANE_PINS}" + (f", missing {missing[:5]}" if missing else ""))
        xs = [row["x"] for row in mine]
        verdict.check(f"lane {lane} west to east", xs == sorted(xs) and [row["order"] for row in mine] == list(range(len(mine))),
                      "rows in order of position" if xs == sorted(xs) else "rows out of order of position")

    # Channel order: every pin of a lane lies west of every pin of the next
    spans = [(min(row["x"] for row in mine), max(row["x"] for row in mine)) for mine in lanes.values() if mine]
    ordered = len(spans) == LANES and all(spans[lane][1] < spans[lane + 1][0] for lane in range(LANES - 1))
    verdict.check("lane order", ordered, "lanes span " + ", ".join(f"{low:.1f} to {high:.1f}" for low, high in spans))

    # Each forwarded clock between pins of its own lane's data and sideband,
    # and in the middle of them
    edge = sorted(rows, key=lambda row: row["x"])
    names = [row["pin"] for row in edge]
    for lane in range(LANES):
        clock = f"rx_clk{lane}"
        if clock not in names:
            verdict.check(f"{clock} place", False, "not in the view")
            continue
        at = names.index(clock)
        neighbours = names[max(at - 1, 0):at] + names[at + 1:at + 2]
        own = re.compile(rf"rx_(data|side){lane}\[\d+\]$")
        rx = [name for name in names if own.match(name) or name == clock]
        rank = rx.index(clock)
        middle = abs(rank - (len(rx) - 1) / 2) <= 1
        verdict.check(f"{clock} place", len(neighbours) == 2 and all(own.match(name) for name in neighbours) and middle,
                      f"between {' and '.join(neighbours)}, pin {rank + 1} of {len(rx)} rx pins")

    # Order within a slice: listed for the integration notes, not judged
    for lane, mine in lanes.items():
        placed = [row["pin"] for row in mine]
        if placed and placed != spec_order(lane):
            groups = []
            for name in placed:
                group = re.sub(r"\[\d+\]$", "", name)
                if not groups or groups[-1] != group:
                    groups.append(group)
            print(f"note  lane {lane} runs west to east as {', '.join(groups)}")

    print(f"{verdict.passed} passed, {verdict.failed} failed")
    return 1 if verdict.failed else 0


def main():
    parser = argparse.ArgumentParser(description="lane pin order view of a layout, and its floorplan check")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--def", dest="def_file", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--run", default="")
    write.add_argument("--commit", default="")
    check = commands.add_parser("check")
    check.add_argument("--view", required=True)
    args = parser.parse_args()

    if args.command == "write":
        try:
            return write_view(args)
        except (OSError, Unreadable, ValueError) as problem:
            print(f"FAIL  readable               {problem}")
            return 1
    return check_view(args)


if __name__ == "__main__":
    sys.exit(main())
