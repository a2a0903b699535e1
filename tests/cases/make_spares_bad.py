#!/usr/bin/env python3
# ============================================================================
# make_spares_bad.py    Copies a layout with spare cell defects
# ============================================================================

# Each defect takes the first spare by name in its region that no other
# defect has taken, so that every line of the check's verdict can be traced
# to one defect.

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+)(\S+)\s+(\S+)(.*)$")
NET_HEAD = re.compile(r"^(\s*-\s+)(\S+)(.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE = re.compile(r"^spare_(\w+?)_(\d+)_([A-Za-z0-9]\w*)_(\d+)$")
TIE_NET = re.compile(r"^spare_tie([01])_(\w+)_(\d+)_net$")


def fail(message):
    sys.exit(f"make_spares_bad: {message}")


class Layout:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.components = {}
        self.nets = {}
        self.order = []
        section = None
        net = None
        wired = False
        for number, line in enumerate(self.lines):
            stripped = line.strip()
            if section == "nets" and net is not None:
                self.nets[net][1] = number
                if not wired:
                    head = stripped.split("+", 1)[0]
                    self.nets[net][2] += CONNECTION.findall(head)
                    wired = "+" in stripped
                if stripped.endswith(";"):
                    net = None
                continue
            if re.match(r"^COMPONENTS \d+ ;", stripped):
                section = "components"
                self.component_count = number
            elif re.match(r"^NETS \d+ ;", stripped):
                section = "nets"
            elif stripped.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    self.components[match.group(2)] = [number, match.group(3)]
            elif section == "nets":
                match = NET_HEAD.match(line)
                if match:
                    net = match.group(2)
                    self.order.append(net)
                    self.nets[net] = [number, number, CONNECTION.findall(match.group(3).split("+", 1)[0])]
                    wired = "+" in match.group(3)
                    if stripped.endswith(";"):
                        net = None
        if not self.components or not self.nets:
            fail(f"{path}: no components or no nets")
        self.net_of = {}
        for name, (first, last, pins) in self.nets.items():
            for pin in pins:
                self.net_of[pin] = name
        self.taken = set()

    def spares(self, region, pattern=None):
        found = []
        for name in sorted(self.components):
            match = SPARE.match(name)
            if match and match.group(1) == region and name not in self.taken:
                if pattern is None or re.match(pattern, self.components[name][1]):
                    found.append(name)
        return found

    def take(self, region, pattern=None, why="spare"):
        found = self.spares(region, pattern)
        if not found:
            fail(f"no {why} left in region {region}")
        self.taken.add(found[0])
        return found[0]

    def functional_net(self):
        for name in self.order:
            pins = self.nets[name][2]
            if name in self.taken or name.startswith("spare_") or len(pins) < 2:
                continue
            if any(inst == "PIN" or inst.startswith("spare_") for inst, pin in pins):
                continue
            self.taken.add(name)
            return name
        fail("no functional net left")

    def join(self, pin, net):
        number = self.nets[net][0]
        match = NET_HEAD.match(self.lines[number])
        self.lines[number] = f"{match.group(1)}{match.group(2)} ( {pin[0]} {pin[1]} ){match.group(3)}"
        self.nets[net][2].append(pin)
        self.net_of[pin] = net

    def leave(self, pin):
        net = self.net_of.pop(pin)
        first, last, pins = self.nets[net]
        pattern = re.compile(r"\s*\(\s*" + re.escape(pin[0]) + r"\s+" + re.escape(pin[1]) + r"\s*\)")
        for number in range(first, last + 1):
            if pattern.search(self.lines[number]):
                self.lines[number] = pattern.sub("", self.lines[number], count=1)
                pins.remove(pin)
                return net
        fail(f"{pin[0]}/{pin[1]} not found in net {net}")

    def remove(self, inst):
        for pin in [pin for pin in self.net_of if pin[0] == inst]:
            self.leave(pin)
        number = self.components.pop(inst)[0]
        self.lines[number] = None
        self.recount(-1)

    def recount(self, change):
        number = self.component_count
        count = int(self.lines[number].split()[1]) + change
        self.lines[number] = f"COMPONENTS {count} ;"

    def place(self, inst):
        match = re.search(r"\( (-?\d+) (-?\d+) \)", self.lines[self.components[inst][0]])
        if not match:
            fail(f"{inst} is not placed")
        return match.group(1), match.group(2)


def output_pin(master):
    return "QN" if re.match(r"^(SDF|DFF)", master) else "Y"


# ============================================================================
# Defects
# ============================================================================

# A spare output joined to a functional net
def open_output(layout, region):
    spare = layout.take(region, r"^(INV|BUF|NAND|NOR|AND|OR|AOI|OAI|XOR|XNOR|SDF|DFF)", "gate or register")
    pin = (spare, output_pin(layout.components[spare][1]))
    net = layout.functional_net()
    layout.join(pin, net)
    return f"{spare}/{pin[1]} joined to {net}"


# A spare moved onto the first cell of another region
def move(layout, region, target):
    spare = layout.take(region)
    others = [name for name in sorted(layout.components)
              if (SPARE.match(name) and SPARE.match(name).group(1) == target)
              or (TIE_NET.match(name) and TIE_NET.match(name).group(2) == target)]
    if not others:
        fail(f"no cell in region {target} to move onto")
    x, y = layout.place(others[0])
    number = layout.components[spare][0]
    layout.lines[number] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", layout.lines[number], count=1)
    return f"{spare} moved to ({x}, {y}), onto {others[0]}"


# An inverter or buffer spare at the next drive strength
def resize(layout, region):
    found = layout.spares(region, r"^INV") or layout.spares(region, r"^BUF")
    if not found:
        fail(f"no inverter or buffer spare in region {region}")
    spare = found[0]
    layout.taken.add(spare)
    master = layout.components[spare][1]
    match = re.match(r"^(INV|BUF)x(\w+?)_(ASAP7_\w+)$", master)
    if not match:
        fail(f"cannot read the drive of {master}")
    bigger = f"{match.group(1)}x{'3' if match.group(2) == '2' else '2'}_{match.group(3)}"
    number = layout.components[spare][0]
    layout.lines[number] = layout.lines[number].replace(f" {master} ", f" {bigger} ", 1)
    layout.components[spare][1] = bigger
    return f"{spare} resized from {master} to {bigger}"


# A spare input on its cluster's tie net of the other level
def level(layout, region):
    for spare in layout.spares(region):
        for pin in sorted(pin for pin in layout.net_of if pin[0] == spare):
            match = TIE_NET.match(layout.net_of[pin])
            if not match:
                continue
            other = f"spare_tie{1 - int(match.group(1))}_{match.group(2)}_{match.group(3)}_net"
            if other in layout.nets:
                layout.taken.add(spare)
                source = layout.leave(pin)
                layout.join(pin, other)
                return f"{spare}/{pin[1]} moved from {source} to {other}"
    fail(f"no spare input in region {region} whose cluster has ties of both levels")


# A spare input on a functional net
def functional_input(layout, region):
    for spare in layout.spares(region):
        pins = sorted(pin for pin in layout.net_of if pin[0] == spare)
        if pins:
            layout.taken.add(spare)
            net = layout.functional_net()
            source = layout.leave(pins[0])
            layout.join(pins[0], net)
            return f"{spare}/{pins[0][1]} moved from {source} to {net}"
    fail(f"no connected spare input in region {region}")


# A functional inverter or buffer input on a tie net
def functional_load(layout, region):
    ties = sorted(net for net in layout.nets if TIE_NET.match(net) and TIE_NET.match(net).group(2) == region)
    if not ties:
        fail(f"no tie net in region {region}")
    for name in layout.order:
        if name in layout.taken or name.startswith("spare_"):
            continue
        for inst, pin in layout.nets[name][2]:
            if pin == "A" and not inst.startswith("spare_") and re.match(r"^(INV|BUF)", layout.components[inst][1]):
                layout.taken.add(name)
                layout.leave((inst, pin))
                layout.join((inst, pin), ties[0])
                return f"{inst}/{pin} moved from {name} to {ties[0]}"
    fail("no functional inverter or buffer input")


# A spare removed with its connections
def delete(layout, region):
    spare = layout.take(region)
    layout.remove(spare)
    return f"{spare} removed"


# A copy of a spare under a name outside the scheme
def misname(layout, region):
    spare = layout.spares(region)
    if not spare:
        fail(f"no spare in region {region}")
    number = layout.components[spare[0]][0]
    name = f"spare_{region}_extra"
    layout.lines[number] += "\n" + layout.lines[number].replace(f" {spare[0]} ", f" {name} ", 1)
    layout.recount(1)
    return f"{name} added as a copy of {spare[0]}"


# The first bank SRAM removed, so that no region can be found
def remove_bank(layout):
    banks = sorted(name for name, (number, master) in layout.components.items() if master == "fakeram_256x128")
    if not banks:
        fail("no bank SRAM")
    layout.remove(banks[0])
    return f"{banks[0]} removed"


# A line that is no DEF, among the nets
def garble(layout):
    net = layout.order[0]
    number = layout.nets[net][0]
    layout.lines[number] += "\n      spare test: no DEF statement"
    return f"a line that is no DEF after the head of {net}"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="copy of a layout with spare cell defects")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose spares pass the spare check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--defect", action="append", required=True,
                        help="open, resize, level, input, load, delete or name:REGION; move:REGION:TARGET; bank; garble")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    actions = {"open": open_output, "move": move, "resize": resize, "level": level, "input": functional_input,
               "load": functional_load, "delete": delete, "name": misname, "bank": remove_bank, "garble": garble}
    fields = {"move": 2, "bank": 0, "garble": 0}
    for defect in args.defect:
        kind, *places = defect.split(":")
        if kind not in actions or len(places) != fields.get(kind, 1):
            fail(f"cannot read defect '{defect}'")
        print(f"make_spares_bad: {kind}: {actions[kind](layout, *places)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(line for line in layout.lines if line is not None))
    return 0


if __name__ == "__main__":
    sys.exit(main())
