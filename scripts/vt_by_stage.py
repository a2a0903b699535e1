# ============================================================================
# vt_by_stage.py    Threshold flavour counts of every layout stage
# ============================================================================

import argparse
import collections
import json
import re
import sys
from pathlib import Path

ORDER = ["3_scan_swap", "4_global_place", "5_scan_stitch", "6_place", "7_detail_place", "8_cts",
         "9_scan_order", "10_repair", "11_groute", "12_route", "13_eco", "final"]
SKIP = ("TAP", "fake", "FILLER", "DECAP")
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


class Unreadable(Exception):
    pass


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return "other"


def components(path):
    cells = {}
    inside = False
    expected = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                found = re.match(r"COMPONENTS (\d+) ;", line)
                if found:
                    inside = True
                    expected = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*- (\S+) (\S+)", line)
            if found:
                cells[found.group(1).replace("\\", "")] = found.group(2)
    if expected is None or len(cells) != expected:
        raise Unreadable(f"{path}: {len(cells)} components read, header says {expected}")
    return cells


# Clock cells are named by the tree stage and the ECO pads
CLOCK_NAME = re.compile(r"^(core_clk|rx_clk|hclk|clkbuf|clkload|.*_clock$|.*_pad|.*u_icg)")


def kind_of(name, master):
    if master.startswith("ICG") or CLOCK_NAME.match(name) or "core_clk" in name:
        return "clock"
    if re.match(r"^(rebuffer|split|clone|gate_clone)", name):
        return "repair buffer"
    if name.startswith("hold"):
        return "hold"
    if master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
        return "flop"
    return "logic"


def summary(stages):
    table = {}
    previous = None
    for stage, cells in stages:
        plain = {name: master for name, master in cells.items() if not master.startswith(SKIP)}
        counts = collections.Counter(flavour(master) for master in plain.values())
        slvt = {name for name, master in plain.items() if flavour(master) == "SLVT"}
        row = {"cells": len(plain), "SLVT": counts["SLVT"], "LVT": counts["LVT"], "RVT": counts["RVT"],
               "share": round(100.0 * counts["SLVT"] / len(plain), 2),
               "kinds": dict(collections.Counter(kind_of(name, plain[name]) for name in slvt))}
        if previous is not None:
            before_slvt = {name for name, master in previous.items() if flavour(master) == "SLVT"}
            row["new SLVT cells"] = len([name for name in slvt if name not in previous])
            row["swapped to SLVT"] = len([name for name in slvt if name in previous and name not in before_slvt])
            row["left SLVT"] = len(before_slvt - slvt)
        table[stage] = row
        previous = plain
    return table


# Stage at which each SLVT cell of the last database last became SLVT
def origins(stages):
    since = {}
    previous = {}
    for stage, cells in stages:
        current = {}
        for name, master in cells.items():
            if master.startswith(SKIP) or flavour(master) != "SLVT":
                continue
            current[name] = since.get(name, stage) if name in previous else stage
        since = current
        previous = current
    last = stages[-1][1]
    table = collections.Counter((since[name], kind_of(name, last[name])) for name in since)
    return since, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", help="folder of the stage DEF files")
    parser.add_argument("--extra", action="append", default=[], help="NAME=DEF of a later database")
    parser.add_argument("--json")
    parser.add_argument("--origins", help="output: SLVT cell of the last database, stage it became SLVT")
    args = parser.parse_args()

    stages = []
    for stage in ORDER if args.build else []:
        path = Path(args.build) / f"{stage}.def"
        if not path.exists():
            raise Unreadable(f"{path} is missing")
        stages.append((stage, components(path)))
    for entry in args.extra:
        name, path = entry.split("=", 1)
        stages.append((name, components(path)))
    if not stages:
        raise Unreadable("no database given")

    table = summary(stages)
    print(f"{'stage':16} {'cells':>7} {'SLVT':>6} {'share':>6} {'new':>5} {'swap':>5} {'left':>5}  SLVT by kind")
    for stage, row in table.items():
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(row["kinds"].items()))
        print(f"{stage:16} {row['cells']:7d} {row['SLVT']:6d} {row['share']:5.2f}% "
              f"{row.get('new SLVT cells', 0):5d} {row.get('swapped to SLVT', 0):5d} {row.get('left SLVT', 0):5d}  {kinds}")
    if args.origins:
        since, origin_table = origins(stages)
        print()
        print(f"{'became SLVT at':16} {'logic':>6} {'repair':>7} {'clock':>6} {'other':>6}")
        for stage, _ in stages:
            row = [origin_table[(stage, kind)] for kind in ("logic", "repair buffer", "clock")]
            other = sum(count for (where, kind), count in origin_table.items()
                        if where == stage and kind not in ("logic", "repair buffer", "clock"))
            if sum(row) + other:
                print(f"{stage:16} {row[0]:6d} {row[1]:7d} {row[2]:6d} {other:6d}")
        with open(args.origins, "w") as handle:
            for name in sorted(since):
                handle.write(f"{name} {since[name]}\n")
    if args.json:
        Path(args.json).write_text(json.dumps(table, indent=1))


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, ValueError) as problem:
        print(f"vt_by_stage: {problem}", file=sys.stderr)
        sys.exit(1)
