#!/usr/bin/env python3
# ============================================================================
# make_model_arc_removed.py    Copies a timing model with two defects
# ============================================================================

# The copy loses the timing arcs of one data pin and the clock attribute of
# one clock pin, each of which the model check must name.

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of a timing model without one pin's arcs and one clock flag")
parser.add_argument("--lib", required=True)
parser.add_argument("--data-pin", required=True)
parser.add_argument("--clock-pin", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

kept = []
pin = None
depth = 0
skip_from = None
arcs_removed = 0
flags_removed = 0
with open(args.lib) as handle:
    for line in handle:
        header = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if header:
            pin = header.group(1)
        opened = line.count("{") - line.count("}")
        if pin == args.data_pin and skip_from is None and re.match(r"\s*timing\(\)\s*\{", line):
            skip_from = depth
            arcs_removed += 1
        depth += opened
        if skip_from is not None:
            if depth <= skip_from:
                skip_from = None
            continue
        if pin == args.clock_pin and re.match(r"\s*clock : true;", line):
            flags_removed += 1
            continue
        kept.append(line)

if not arcs_removed or flags_removed != 1:
    sys.exit(f"{args.lib}: {arcs_removed} arcs of {args.data_pin}, {flags_removed} clock flags of {args.clock_pin}")
with open(args.out, "w") as handle:
    handle.writelines(kept)
