#!/usr/bin/env python3
# ============================================================================
# clock_report.py    Clock tree figures against the specification
# ============================================================================

import argparse
import json
import re
import sys

CORNERS = ("SS", "FF")
LANES = ("rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3")
CAPTURE_FLOPS = 73

# Limits of the specification, ps
CORE_SKEW = 80.0
CORE_INSERTION = 350.0
LANE_INSERTION = 150.0
LANE_SPREAD = 50.0

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"
REGISTER = re.compile(rf"register {NAME} {NAME} {NUMBER}$")
CAPTURE = re.compile(rf"capture {NAME} {NAME} {NUMBER} {NUMBER}$")
END = re.compile(r"end (\d+) (\d+)$")


class Unreadable(Exception):
    pass


def read_report(path):
    """Register arrivals by clock and pin, and capture (pin, clock, data) arrivals by lane."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    registers, captures, end = {}, {}, None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if end is not None:
            raise Unreadable(f"{path}:{number}: text after the end line")
        if match := REGISTER.match(line):
            clock, pin, arrival = match.groups()
            registers.setdefault(clock, {})[pin] = float(arrival)
        elif match := CAPTURE.match(line):
            lane, pin, clock, data = match.groups()
            captures.setdefault(lane, []).append((pin, float(clock), float(data)))
        elif match := END.match(line):
            end = (int(match.group(1)), int(match.group(2)))
        else:
            raise Unreadable(f"{path}:{number}: unparsable line '{line}'")
    if end is None:
        raise Unreadable(f"{path}: no end line, so the report is cut short")
    counted = (sum(map(len, registers.values())), sum(map(len, captures.values())))
    if counted != end:
        raise Unreadable(f"{path}: {counted} registers and captures, the end line says {end}")
    return registers, captures


def figures(registers, captures):
    """Figure name, value in ps, limit; a missing group is an error."""
    if "core_clk" not in registers:
        raise Unreadable("no core_clk register")
    core = list(registers["core_clk"].values())
    found = [
        ("core_clk skew", max(core) - min(core), CORE_SKEW),
        ("core_clk insertion", max(core), CORE_INSERTION),
    ]
    for lane in LANES:
        if lane not in registers:
            raise Unreadable(f"no {lane} register")
        pairs = captures.get(lane, [])
        if len(pairs) != CAPTURE_FLOPS:
            raise Unreadable(f"{lane}: {len(pairs)} capture flops, not {CAPTURE_FLOPS}")
        offsets = [data - clock for _, clock, data in pairs]
        # Insertion at the capture flops, from their own register lines
        clock_pins = [re.sub(r"/D$", "/CLK", pin) for pin, _, _ in pairs]
        unknown = [pin for pin in clock_pins if pin not in registers[lane]]
        if unknown:
            raise Unreadable(f"{lane}: no register line for capture flop {unknown[0]}")
        found.append((f"{lane} capture insertion", max(registers[lane][pin] for pin in clock_pins), LANE_INSERTION))
        found.append((f"{lane} insertion", max(registers[lane].values()), LANE_INSERTION))
        found.append((f"{lane} spread", max(offsets) - min(offsets), LANE_SPREAD))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs=2, action="append", metavar=("CORNER", "FILE"), default=[])
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    given = dict(args.report)
    result = {"limits_ps": {"core_skew": CORE_SKEW, "core_insertion": CORE_INSERTION,
                            "lane_insertion": LANE_INSERTION, "lane_spread": LANE_SPREAD},
              "corners": {}, "errors": []}
    failed = False
    for corner in CORNERS:
        if corner not in given:
            result["errors"].append(f"{corner}: no report given")
            print(f"FAIL  {corner:2}  no report given")
            failed = True
            continue
        try:
            rows = figures(*read_report(given[corner]))
        except Unreadable as error:
            result["errors"].append(f"{corner}: {error}")
            print(f"FAIL  {corner:2}  {error}")
            failed = True
            continue
        result["corners"][corner] = {}
        for name, value, limit in rows:
            verdict = "PASS" if value <= limit else "FAIL"
            failed |= verdict == "FAIL"
            result["corners"][corner][name.replace(" ", "_")] = {"ps": round(value, 1), "limit_ps": limit, "verdict": verdict}
            print(f"{verdict}  {corner:2}  {name:26} {value:7.1f} ps  (limit {limit:.0f})")

    result["verdict"] = "FAIL" if failed else "PASS"
    with open(args.json, "w") as out:
        json.dump(result, out, indent=2)
    print(f"clock report: {result['verdict']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
