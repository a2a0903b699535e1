#!/usr/bin/env python3
# ============================================================================
# make_binding_bad.py    Copies a spare binding with one defect
# ============================================================================

# Every defect but tied starts from the first bind line. The spare that the
# defect touches is printed third on the line, for the test to look for.

import argparse
import sys

from make_spares_bad import SPARE, TIE_NET, Layout, fail


def main():
    parser = argparse.ArgumentParser(description="copy of a spare binding with one defect")
    parser.add_argument("--binding", required=True, help="binding that passes the spare check")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the binding passes on")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--defect", required=True, choices=["drop", "net", "tied", "type", "twice", "unknown", "garble"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.binding).read().splitlines()
    binds = [number for number, line in enumerate(lines) if line.split()[:1] == ["bind"]]
    if not binds:
        fail(f"{args.binding}: no bind line")
    first = binds[0]
    words = lines[first].split()
    spare = words[1]
    bound = {lines[number].split()[1] for number in binds}

    if args.defect == "drop":
        lines[first] = None
        detail = f"line {first + 1} left out"

    elif args.defect == "net":
        pin, net = words[6].split("=", 1)
        others = [field.split("=", 1)[1] for number in binds for field in lines[number].split()[6:]]
        other = next((name for name in others if name != net), None)
        if other is None:
            fail(f"{args.binding}: every pin is on {net}")
        words[6] = f"{pin}={other}"
        lines[first] = " ".join(words)
        detail = f"{pin} on {other} instead of {net}"

    elif args.defect == "tied":
        type_name = words[2]
        layout = Layout(args.def_file)
        tied = []
        for name in sorted(layout.components):
            match = SPARE.match(name)
            if not match or match.group(3) != type_name or name in bound:
                continue
            nets = [layout.net_of[pin] for pin in layout.net_of if pin[0] == name]
            if nets and all(TIE_NET.match(net) for net in nets):
                tied.append(name)
        if not tied:
            fail(f"no tied {type_name} spare outside the binding in {args.def_file}")
        spare = tied[0]
        lines.append(" ".join(["bind", spare] + words[2:]))
        detail = f"bound like {words[1]}, left tied in the layout"

    elif args.defect == "type":
        types = [line.split()[1] for line in open(args.plan) if line.split()[:1] == ["type"]]
        other = next((name for name in types if name != words[2]), None)
        if other is None:
            fail(f"{args.plan}: no type but {words[2]}")
        words[2] = other
        lines[first] = " ".join(words)
        detail = f"bound as {other}"

    elif args.defect == "twice":
        lines.append(lines[first])
        detail = f"line {first + 1} repeated"

    elif args.defect == "unknown":
        match = SPARE.match(spare)
        if not match:
            fail(f"cannot read the spare name {spare}")
        spare = f"spare_{match.group(1)}_999_{match.group(3)}_{match.group(4)}"
        lines.append(" ".join(["bind", spare] + words[2:]))
        detail = f"copy of line {first + 1} in a cluster outside the plan"

    else:
        lines[first] = " ".join(words[:5] + words[6:])
        detail = f"line {first + 1} without its distance"

    with open(args.out, "w") as handle:
        handle.write("\n".join(line for line in lines if line is not None) + "\n")
    print(f"make_binding_bad: {args.defect}: {spare} {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
