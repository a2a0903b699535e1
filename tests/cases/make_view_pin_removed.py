#!/usr/bin/env python3
# ============================================================================
# make_view_pin_removed.py    Copies a LEF abstract without one pin
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser(description="copy of a LEF abstract with one pin taken out")
parser.add_argument("--lef", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

kept = []
inside = False
removed = 0
with open(args.lef) as handle:
    for line in handle:
        words = line.split()
        if words == ["PIN", args.pin]:
            inside = True
            removed += 1
        if not inside:
            kept.append(line)
        elif words == ["END", args.pin]:
            inside = False

if removed != 1:
    sys.exit(f"{args.lef}: pin {args.pin} found {removed} times")
with open(args.out, "w") as handle:
    handle.writelines(kept)
