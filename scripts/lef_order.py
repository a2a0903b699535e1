#!/usr/bin/env python3
# ============================================================================
# lef_order.py    Abstract with its pins in name order
# ============================================================================
"""Writes a LEF without comments and with its PIN blocks in name order.

The order of the pins in an abstract carries no meaning, and a database
read back from DEF lists the supply pins first where the flow's own
database lists them last. Two abstracts are the same when these copies are
equal line by line.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_order.py LEF OUT")
    lines = [line for line in open(sys.argv[1]) if not line.startswith("#")]
    head, blocks, tail = [], {}, []
    index = 0
    while index < len(lines):
        match = re.match(r"\s*PIN\s+(\S+)\s*$", lines[index])
        if not match:
            (tail if blocks else head).append(lines[index])
            index += 1
            continue
        if tail:
            sys.exit(f"lef_order: {sys.argv[1]}: pin {match.group(1)} after other statements that follow pins")
        name = match.group(1)
        end = index + 1
        while end < len(lines) and not re.match(r"\s*END\s+" + re.escape(name) + r"\s*$", lines[end]):
            end += 1
        if end == len(lines):
            sys.exit(f"lef_order: {sys.argv[1]}: pin {name} has no END")
        if name in blocks:
            sys.exit(f"lef_order: {sys.argv[1]}: pin {name} given twice")
        blocks[name] = lines[index:end + 1]
        index = end + 1
    if not blocks:
        sys.exit(f"lef_order: {sys.argv[1]}: no pin")
    with open(sys.argv[2], "w") as out:
        out.writelines(head)
        for name in sorted(blocks):
            out.writelines(blocks[name])
        out.writelines(tail)


if __name__ == "__main__":
    main()
