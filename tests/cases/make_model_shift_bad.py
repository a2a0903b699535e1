#!/usr/bin/env python3
# ============================================================================
# make_model_shift_bad.py    Copies a shift timing model with four defects
# ============================================================================

# The copy loses the arcs of one data pin and the clock attribute of one
# clock pin, gives a pin held by case analysis the arcs of another pin, as
# a model written without the case analysis would, and carries another
# library name. The model check must name each of them.

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of a shift timing model with four defects")
parser.add_argument("--lib", required=True)
parser.add_argument("--data-pin", required=True)
parser.add_argument("--clock-pin", required=True)
parser.add_argument("--held-pin", required=True)
parser.add_argument("--arcs-from", required=True)
parser.add_argument("--library", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.lib) as handle:
    lines = handle.readlines()


def pin_of(line):
    header = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
    return header.group(1) if header else None


# Timing groups of the pin whose arcs the held pin takes
donor = []
pin = None
depth = 0
start = None
for line in lines:
    pin = pin_of(line) or pin
    if pin == args.arcs_from and start is None and re.match(r"\s*timing\(\)\s*\{", line):
        start = depth
    depth += line.count("{") - line.count("}")
    if start is not None:
        donor.append(line)
        if depth <= start:
            start = None

kept = []
pin = None
pin_depth = None
depth = 0
skip_from = None
counts = {"arcs": 0, "flags": 0, "held": 0, "library": 0}
for line in lines:
    if pin_of(line):
        pin, pin_depth = pin_of(line), depth
    if re.match(r"\s*library\s*\(", line) and depth == 0:
        line = re.sub(r"\(\s*\S+?\s*\)", f"({args.library})", line, count=1)
        counts["library"] += 1
    if pin == args.data_pin and skip_from is None and re.match(r"\s*timing\(\)\s*\{", line):
        skip_from = depth
        counts["arcs"] += 1
    depth += line.count("{") - line.count("}")
    if skip_from is not None:
        if depth <= skip_from:
            skip_from = None
        continue
    if pin == args.clock_pin and re.match(r"\s*clock : true;", line):
        counts["flags"] += 1
        continue
    if pin == args.held_pin and depth == pin_depth:
        kept += donor
        counts["held"] += 1
        pin = None
    kept.append(line)

if not donor or not counts["arcs"] or counts["flags"] != 1 or counts["held"] != 1 or counts["library"] != 1:
    sys.exit(f"{args.lib}: {len(donor)} donor lines of {args.arcs_from}, {counts}")
with open(args.out, "w") as handle:
    handle.writelines(kept)
