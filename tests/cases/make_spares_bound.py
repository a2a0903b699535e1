#!/usr/bin/env python3
# ============================================================================
# make_spares_bound.py    Copies a layout with spares rewired by a binding
# ============================================================================

# Only the connections change. Each bound pin leaves its tie net and joins
# the named net, which is added to the NETS section when the layout lacks
# it; the wiring of the copy is that of the original.

import argparse
import re
import sys

from make_spares_bad import Layout, fail


def read_binding(path):
    entries = []
    for number, raw in enumerate(open(path), 1):
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "bind" or len(words) < 7 or not all("=" in field for field in words[6:]):
            fail(f"{path}:{number}: cannot read '{raw.strip()}'")
        entries.append((words[1], [tuple(field.split("=", 1)) for field in words[6:]]))
    return entries


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="copy of a layout with spares rewired by a binding")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose spares are all tied")
    parser.add_argument("--binding", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)
    nets = {name.replace("\\", ""): name for name in layout.nets}
    added = {}
    moved = 0

    for spare, pins in read_binding(args.binding):
        if spare not in layout.components:
            fail(f"no instance {spare} in {args.def_file}")
        for pin, net in pins:
            if (spare, pin) in layout.net_of:
                layout.leave((spare, pin))
            if net in nets:
                layout.join((spare, pin), nets[net])
            else:
                added.setdefault(net, []).append((spare, pin))
            moved += 1

    # New nets go at the end of the NETS section
    count = next(number for number, line in enumerate(layout.lines) if line and re.match(r"^NETS \d+ ;", line))
    end = next(number for number in range(count, len(layout.lines))
               if layout.lines[number] and layout.lines[number].strip() == "END NETS")
    layout.lines[count] = f"NETS {int(layout.lines[count].split()[1]) + len(added)} ;"
    statements = [f"    - {escaped(net)} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;"
                  for net, pins in added.items()]
    layout.lines[end] = "\n".join(statements + ["END NETS"])

    with open(args.out, "w") as handle:
        handle.write("\n".join(line for line in layout.lines if line is not None))
    print(f"make_spares_bound: {moved} pins rewired, {len(added)} nets added, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
