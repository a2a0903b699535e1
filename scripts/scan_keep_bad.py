#!/usr/bin/env python3
# ============================================================================
# scan_keep_bad.py    A scan order with a functional pin moved, for a test
# ============================================================================
#
# Writes a copy of the scan order stage's DEF in which one chain's tail was
# cut too far back. In the DEF ahead of the stage it walks back from each
# scan output port through the chain's own cells to the first net that
# functional logic shares, driven by a buffer or inverter; in the stage's
# DEF it moves that cell's input onto the output of another scan flop. The
# result changes the function of the block, and check_scan_keep.py must
# refuse it.
#
# A layout whose chain tails share no such cell (release 1.2) gets the same
# kind of defect one step further in: the first functional input on a scan
# flop's output moves onto the output of another scan flop.

import argparse
import re
import sys

NET_LINE = re.compile(r"^(\s*-\s+)(\S+)(\s.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read(path):
    lines = open(path).read().split("\n")
    components = {}
    nets = {}
    section = None
    start = None
    text = ""
    for number, line in enumerate(lines):
        stripped = line.strip()
        if section == "nets" and start is not None:
            text += " " + stripped
            if stripped.endswith(";"):
                match = NET_LINE.match(text)
                nets[match.group(2)] = ((start, number), CONNECTION.findall(match.group(3).split("+", 1)[0]))
                start = None
            continue
        if stripped.startswith("COMPONENTS "):
            section = "components"
        elif stripped.startswith("NETS "):
            section = "nets"
        elif stripped.startswith("END "):
            section = None
        elif section == "components":
            match = COMPONENT.match(line)
            if match:
                components[match.group(1)] = match.group(2)
        elif section == "nets" and NET_LINE.match(line):
            start, text = number, stripped
            if stripped.endswith(";"):
                match = NET_LINE.match(text)
                nets[match.group(2)] = ((start, number), CONNECTION.findall(match.group(3).split("+", 1)[0]))
                start = None
    net_of = {}
    for name, (_, connections) in nets.items():
        for connection in connections:
            net_of[connection] = name
    return lines, components, nets, net_of


def move_pin(lines, nets_after, moved_pin, source, target):
    inst, pin = moved_pin
    moved = f"( {inst} {pin} )"
    (first, last), _ = nets_after[source]
    (target_line, _), _ = nets_after[target]
    for number in range(first, last + 1):
        if moved in lines[number]:
            lines[number] = lines[number].replace(" " + moved, "", 1)
            break
    else:
        sys.exit(f"scan_keep_bad: {moved} not found in net {source}")
    match = NET_LINE.match(lines[target_line])
    lines[target_line] = f"{match.group(1)}{match.group(2)} {moved}{match.group(3)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF ahead of the scan order stage")
    parser.add_argument("--def", dest="def_in", required=True, help="DEF of the scan order stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, components, nets, net_of = read(args.before)
    lines, components_after, nets_after, net_of_after = read(args.def_in)

    def driver(name):
        for inst, pin in nets[name][1]:
            if inst != "PIN" and pin in ("Y", "QN"):
                return inst, pin
        return None

    flop_nets = [net_of_after[(inst, "QN")] for inst, master in components_after.items()
                 if master.startswith("SDFH") and (inst, "QN") in net_of_after]
    for chain in range(16):
        name = net_of.get(("PIN", f"scan_out[{chain}]"))
        for _ in range(16):
            if name is None:
                break
            cell = driver(name)
            if cell is None:
                break
            sinks = [c for c in nets[name][1] if c != cell]
            if len(sinks) > 1 and re.match(r"^(BUF|INV)", components[cell[0]]):
                source = net_of_after[(cell[0], "A")]
                target = next(net for net in flop_nets if net != source)
                move_pin(lines, nets_after, (cell[0], "A"), source, target)
                with open(args.out, "w") as handle:
                    handle.write("\n".join(lines))
                print(f"scan_keep_bad: chain {chain}: {cell[0]}/A moved from {source} to {target}")
                return 0
            if cell[1] == "QN":
                break
            name = net_of.get((cell[0], "A"))
    # No shared tail: the first functional input on a scan flop's output
    for source in sorted(flop_nets):
        for inst, pin in nets_after[source][1]:
            if inst == "PIN" or pin in ("SI", "QN"):
                continue
            target = next(net for net in sorted(flop_nets) if net != source)
            move_pin(lines, nets_after, (inst, pin), source, target)
            with open(args.out, "w") as handle:
                handle.write("\n".join(lines))
            print(f"scan_keep_bad: no chain tail shares a cell with functional logic; {inst}/{pin} moved "
                  f"from {source} to {target}")
            return 0
    sys.exit("scan_keep_bad: no functional input on a scan flop's output")


if __name__ == "__main__":
    sys.exit(main())
