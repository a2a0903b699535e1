#!/usr/bin/env python3
# ============================================================================
# spare_bind.py    Binding of a logic patch onto the placed spares
# ============================================================================
"""Binds each gate and register of a logic patch to a spare of its type.

The patch is the one that eco_patch.py wrote for the layout stage. Its gates
are taken from the outputs back to the inputs. Each stands at the mean of its
bound loads and takes the nearest free spare of its type within reach of its
unit. A new register takes the nearest spare flop, its clock from the nearest
net of the clock that the new netlist gives it, and its place in a scan chain
after the nearest flop under that clock's gate. The binding, the connections
for the layout stage and the nets that the change reroutes are written out.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
from spare_need import gate_units, unit_of  # noqa: E402
from spare_plan import Plan  # noqa: E402

SPARE = re.compile(r"^spare_(\w+?)_(\d+)_([a-z0-9]+)_(\d+)$")
UPPER_LAYERS = {"M5", "M6", "M7", "M8", "M9"}
UPPER_VIAS = re.compile(r"^(VIA45|via[5-8]_)")
TREE_CELL = re.compile(r"^(BUF|INV|HB\d)")
NEW_NET_PREFIX = "eco_"


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Patch of the layout stage (Tcl lists)
# ============================================================================

def tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            items.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


def read_patch(path):
    text = open(path).read()
    values = {}
    for name in ("eco_gates", "eco_sinks", "eco_registers"):
        match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"{path}: no list {name}")
        values[name] = tcl_list(match.group(1))

    def connection(item):
        return tuple(tcl_list(item))

    gates = {}
    for item in values["eco_gates"]:
        name, cell, pins = tcl_list(item)
        words = tcl_list(pins)
        gates[name] = {"cell": cell, "pins": {words[i]: connection(words[i + 1]) for i in range(0, len(words), 2)}}
    sinks = []
    for item in values["eco_sinks"]:
        inst, pin, conn = tcl_list(item)
        sinks.append((inst, pin, connection(conn)))
    registers = {}
    for item in values["eco_registers"]:
        name, cell, pins = tcl_list(item)
        words = tcl_list(pins)
        registers[name] = {"cell": cell, "pins": {words[i]: connection(words[i + 1]) for i in range(0, len(words), 2)}}
    return gates, sinks, registers


# ============================================================================
# Layout
# ============================================================================

def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


class Layout:
    def __init__(self, path, sizes):
        self.cells = {}
        self.nets = {}
        self.layers = defaultdict(set)
        self.pin_net = {}
        self.inst_pins = defaultdict(list)
        self.ports = {}
        section = None
        net = None
        dbu = 1000.0
        component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        for line in open(path):
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS", "PINS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            elif line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master = plain(match.group(1)), match.group(2)
                    width, height = sizes.get(master, (0.0, 0.0))
                    self.cells[name] = (master, int(match.group(3)) / dbu + width / 2,
                                        int(match.group(4)) / dbu + height / 2)
            elif section == "PINS":
                match = re.match(r"^\s*-\s+(\S+)\s", line)
                if match:
                    port = plain(match.group(1))
                    self.ports[port] = None
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed and self.ports:
                    self.ports[port] = (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu)
            elif section == "NETS":
                match = re.match(r"^\s*-\s+(\S+)(.*)", line)
                if match:
                    net = plain(match.group(1))
                    self.nets[net] = []
                    rest = match.group(2)
                else:
                    rest = line
                if net is None:
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
                    if re.fullmatch(r"-?\d+|\*", inst):
                        continue
                    inst = plain(inst)
                    self.nets[net].append((inst, pin))
                    self.pin_net[(inst, pin)] = net
                    self.inst_pins[inst].append((pin, net))
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest):
                    self.layers[net].add(layer)
                for via in re.findall(r"\)\s+(\w+)\s*(?:;|$)", rest):
                    self.layers[net].add(via)
                if rest.rstrip().endswith(";"):
                    net = None
        self.dbu = dbu

    def place(self, inst, pin=None):
        if inst == "PIN":
            return self.ports.get(pin)
        return self.cells[inst][1:]

    def upper(self, net):
        return sorted(layer for layer in self.layers[net] if layer in UPPER_LAYERS or UPPER_VIAS.match(layer))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ============================================================================
# Binding
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch of the layout stage from eco_patch.py")
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout of the start")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--binding", required=True)
    parser.add_argument("--tcl", required=True, help="connections for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-fanout", type=int, required=True, help="fanout limit of the constraints")
    parser.add_argument("--buffer-distance", type=float, default=45.0,
                        help="um from a spare input to its routed net beyond which a spare buffer drives it")
    args = parser.parse_args()

    plan = Plan(args.plan)
    type_of = {master: kind for kind, (master, _) in plan.types.items()}
    directions = eco_patch.read_directions(args.lef)
    sizes = read_sizes(args.lef)
    gates, sinks, registers = read_patch(args.patch)
    layout = Layout(args.def_file, sizes)
    problems = []

    def is_output(master, pin):
        return directions.get(master, {}).get(pin) == "OUTPUT"

    # Cells of the patch, and the type of spare that each takes
    cells = {}
    for name, gate in gates.items():
        kind = type_of.get(gate["cell"])
        if kind is None:
            problems.append(f"gate {name} is a {gate['cell']}, which is no spare type")
        cells[("gate", name)] = {"kind": kind, "master": gate["cell"], "pins": gate["pins"]}
    flop_kind = next((kind for kind, (master, _) in plan.types.items() if master.startswith("SDFH")), None)
    for name, register in registers.items():
        pins = dict(register["pins"])
        pins["QN"] = ("register", name, "QN")
        cells[("register", name)] = {"kind": flop_kind, "master": plan.types[flop_kind][0], "pins": pins}

    # Units, as spare_need.py counts them
    gate_pins = {name: gate["pins"] for name, gate in gates.items()}
    units = gate_units(gate_pins, sinks, [(name, r["cell"], r["pins"], {}) for name, r in registers.items()],
                       lambda name, pin: is_output(gates[name]["cell"], pin))
    unit = {}
    for key in cells:
        if key[0] == "register":
            unit[key] = unit_of(key[1])
        else:
            found = units.get(key[1], set())
            unit[key] = found.pop() if len(found) == 1 else "top"
    unit_cells = defaultdict(list)
    for inst, (master, x, y) in layout.cells.items():
        if inst.startswith("spare_") or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        unit_cells[unit_of(inst)].append((x, y))
    # The top level's gates are served near u_regs, as the spare plan has it
    unit_cells["top"] = unit_cells["top"] + unit_cells["u_regs"]

    def reach_of(key, point):
        points = unit_cells[unit[key]]
        return min(distance(point, other) for other in points) if points else math.inf

    # Loads of every net of the patch
    def output_net(key):
        cell = cells[key]
        for pin, connection in cell["pins"].items():
            if key[0] == "register" and pin == "QN":
                return connection
            if key[0] == "gate" and is_output(cell["master"], pin):
                return connection
        return None

    loads = defaultdict(list)
    for key, cell in cells.items():
        for pin, connection in cell["pins"].items():
            if connection[0] in ("patch", "register") and connection != output_net(key):
                loads[connection].append(("cell", key, pin))
    for inst, pin, connection in sinks:
        loads[connection].append(("sink", inst, pin))

    # Free spares by type
    spares = defaultdict(list)
    for inst, (master, x, y) in sorted(layout.cells.items()):
        match = SPARE.match(inst)
        if match and type_of.get(master) == match.group(3):
            spares[match.group(3)].append((inst, (x, y)))
    used = set()
    bound = {}
    target = {}

    def tied_upper(inst):
        nets = {net for pin, net in layout.inst_pins[inst]}
        return [net for net in nets if layout.upper(net)]

    def load_points(key):
        points = []
        for kind, what, pin in loads.get(output_net(key), []):
            if kind == "sink":
                points.append(layout.place(what))
            elif what in bound:
                points.append(bound[what][1])
        return points

    # A routed input may be taken from any net of its buffer tree: the
    # nearest pin of the tree to a point stands for the input there
    routed = eco_patch.Netlist(args.routed, directions)
    families = {}

    def family(net):
        if net not in families:
            families[net] = [other for other in eco_patch.buffer_family(routed, routed.resolve(net))
                             if other in layout.nets]
            if not families[net]:
                families[net] = [net]
        return families[net]

    def nearest_pin(net, point):
        best = None
        for other in family(net):
            for inst, pin in layout.nets[other]:
                place = layout.place(inst, pin)
                if place is None:
                    continue
                candidate = (distance(point, place), other, place)
                if best is None or candidate < best:
                    best = candidate
        return best

    def input_points(key, point):
        points = []
        for pin, connection in cells[key]["pins"].items():
            if connection[0] == "routed" and connection != output_net(key):
                found = nearest_pin(connection[1], point)
                if found:
                    points.append(found[2])
        return points

    pending = list(cells)
    while pending:
        ready = [key for key in pending if load_points(key)
                 and all(what in bound for kind, what, _ in loads.get(output_net(key), []) if kind == "cell"
                         and what != key)]
        if not ready:
            ready = [key for key in pending if load_points(key)][:1]
        if not ready:
            problems.append("cells without a bound load: " + ", ".join(key[1] for key in pending))
            break
        for key in sorted(ready, key=lambda key: key[1]):
            points = load_points(key)
            point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            points = points + input_points(key, point)
            point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            target[key] = point
            # A tie net that loses a pin is routed anew, so spares whose tie
            # nets reach M5 and above are taken last
            choices = [(bool(tied_upper(inst)), distance(point, place), inst, place)
                       for inst, place in spares[cells[key]["kind"]]
                       if inst not in used and reach_of(key, place) <= plan.reach]
            if not choices:
                problems.append(f"no free {cells[key]['kind']} within {plan.reach:g} um of {unit[key]} for {key[1]}")
                pending.remove(key)
                continue
            _, _, inst, place = min(choices)
            used.add(inst)
            bound[key] = (inst, place)
            pending.remove(key)

    # Net names: routed nets keep theirs, new nets are named after the new
    # netlist's
    def net_name(connection):
        if connection[0] == "routed":
            return connection[1]
        if connection[0] == "register":
            return NEW_NET_PREFIX + re.sub(r"\W", "_", eco_patch.base_name(connection[1])) + "_" + connection[2]
        return NEW_NET_PREFIX + connection[1].strip("_").replace(".", "_").replace("[", "_").replace("]", "")

    # Each routed input takes the net of its tree that passes nearest and
    # still has room for a load under the fanout limit of the constraints
    added = defaultdict(int)

    def loads_of(net):
        return sum(1 for inst, pin in layout.nets[net] if inst != "PIN"
                   and not is_output(layout.cells.get(inst, ("",))[0], pin)) + added[net]

    def chosen(connection, place):
        if connection[0] != "routed" or place is None:
            return net_name(connection)
        best = None
        for other in family(connection[1]):
            if loads_of(other) >= args.max_fanout:
                continue
            for inst, pin in layout.nets[other]:
                where = layout.place(inst, pin)
                if where is not None and (best is None or distance(place, where) < best[0]):
                    best = (distance(place, where), other)
        if best is None:
            problems.append(f"every net of the tree of {connection[1]} is at the fanout limit")
            return connection[1]
        added[best[1]] += 1
        return best[1]

    connections = []
    for key, (inst, place) in sorted(bound.items(), key=lambda item: item[1][0]):
        for pin, connection in sorted(cells[key]["pins"].items()):
            connections.append((inst, pin, chosen(connection, place)))
    for inst, pin, connection in sinks:
        connections.append((inst, pin, chosen(connection, layout.place(inst))))

    # A spare input far from every pin of its routed net would load the
    # net's driver with a long branch: the pins of a net that are farther
    # than the buffer distance share a spare buffer bound next to the net's
    # nearest pin to them
    place_of = {inst: place for inst, place in bound.values()}
    far = defaultdict(list)
    for index, (inst, pin, net) in enumerate(connections):
        if inst in place_of and net in layout.nets and not is_output(layout.cells[inst][0], pin):
            nearest = min(distance(place_of[inst], layout.place(cell, term)) for cell, term in layout.nets[net]
                          if layout.place(cell, term) is not None)
            if nearest > args.buffer_distance:
                far[net].append(index)
    buffers = []
    for net, indices in sorted(far.items()):
        points = [place_of[connections[index][0]] for index in indices]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        source = min((layout.place(cell, term) for cell, term in layout.nets[net] if layout.place(cell, term)),
                     key=lambda place: distance(place, centre))
        key = ("buffer", net)
        unit[key] = "u_regs" if all(unit[k] == "u_regs" for k in bound if bound[k][0] in
                                    {connections[index][0] for index in indices}) else "top"
        choices = [(distance(source, place), inst, place) for inst, place in spares["buf"]
                   if inst not in used and reach_of(key, place) <= plan.reach]
        if not choices:
            problems.append(f"no free buf within reach for the far pins of {net}")
            continue
        _, inst, place = min(choices)
        used.add(inst)
        output = NEW_NET_PREFIX + "buffer_" + re.sub(r"\W", "_", net).strip("_")
        cells[key] = {"kind": "buf", "master": plan.types["buf"][0], "pins": {}}
        bound[key] = (inst, place)
        target[key] = source
        connections.append((inst, "A", net))
        connections.append((inst, "Y", output))
        for index in indices:
            spare, pin, _ = connections[index]
            connections[index] = (spare, pin, output)
        buffers.append((net, inst, len(indices), distance(source, place)))

    # Clock and scan of each new register
    new = eco_patch.Netlist(args.new, directions)
    scan = []
    for name in registers:
        key = ("register", name)
        if key not in bound:
            continue
        inst, place = bound[key]
        clock_net = new.resolve(new.pins[name]["CLK"])
        driver = new.driver.get(clock_net)
        if driver is None:
            problems.append(f"{name}: its clock has no driver in the new netlist")
            continue
        gate = eco_patch.base_name(driver[0])
        roots = [cell for cell in layout.cells if re.fullmatch(re.escape(gate) + r"(_part\d+)?", cell)]
        if not roots:
            problems.append(f"{name}: no clock gate {gate} in the layout")
            continue

        # Nets of the gate's tree with its polarity, and the flops below it
        tree = {}
        frontier = [(layout.pin_net[(root, "GCLK")], 0) for root in roots if (root, "GCLK") in layout.pin_net]
        while frontier:
            net, parity = frontier.pop()
            if net in tree:
                continue
            tree[net] = parity
            for load, pin in layout.nets[net]:
                master = layout.cells.get(load, ("",))[0]
                if TREE_CELL.match(master):
                    out = next((p for p in ("Y",) if (load, p) in layout.pin_net), None)
                    if out:
                        frontier.append((layout.pin_net[(load, out)], parity ^ master.startswith("INV")))
        leaves = []
        for net, parity in tree.items():
            if parity:
                continue
            for load, pin in layout.nets[net]:
                master = layout.cells.get(load, ("",))[0]
                if pin == "CLK" and re.match(r"^(SDF|DFF|ICG)", master):
                    leaves.append((distance(place, layout.place(load)), net, load))
        if not leaves:
            problems.append(f"{name}: no leaf net under {gate}")
            continue
        _, leaf, leaf_pin = min(leaves)

        # Flops under the gate, through the gates that it clocks
        below = dict(tree)
        frontier = list(tree)
        while frontier:
            net = frontier.pop()
            for load, pin in layout.nets[net]:
                master = layout.cells.get(load, ("",))[0]
                out = "GCLK" if master.startswith("ICG") else "Y" if TREE_CELL.match(master) else None
                if out and pin in ("CLK", "A") and (load, out) in layout.pin_net:
                    other = layout.pin_net[(load, out)]
                    if other not in below:
                        below[other] = 0
                        frontier.append(other)
        # The chains run leaf by leaf, and the flops below each clock cell
        # stand together (specification, section 9.3). The register, alone
        # on the leaf of its clock cell, therefore goes at the end of that
        # cell's run in a chain: after a flop below the cell, before one
        # that is not, so that no leaf and no subtree is split.
        def clock_cells(flop):
            found = []
            net = layout.pin_net.get((flop, "CLK"))
            for _ in range(40):
                driver = next(((cell, pin) for cell, pin in layout.nets.get(net, [])
                               if cell != "PIN" and is_output(layout.cells.get(cell, ("",))[0], pin)), None)
                if driver is None:
                    break
                master = layout.cells[driver[0]][0]
                if not (master.startswith("ICG") or TREE_CELL.match(master)):
                    break
                found.append(driver[0])
                net = layout.pin_net.get((driver[0], "CLK" if master.startswith("ICG") else "A"))
            return found

        leaf_cell = next((cell for cell, pin in layout.nets[leaf]
                          if is_output(layout.cells.get(cell, ("",))[0], pin)), None)
        # Flops under the gate, and the flops whose chain hop leads into one
        candidates = set()
        for net in below:
            for load, pin in layout.nets[net]:
                if pin == "CLK":
                    candidates.add((net, load))
                    hop_in = layout.pin_net.get((load, "SI"))
                    for other, term in layout.nets.get(hop_in, []):
                        if term == "QN":
                            candidates.add((layout.pin_net.get((other, "CLK")), other))
        choices = []
        for net, flop in sorted(candidates, key=lambda item: item[1]):
            for load, pin in [(flop, "CLK")]:
                master = layout.cells.get(load, ("",))[0]
                if pin != "CLK" or not master.startswith("SDFH") or load.startswith("spare_"):
                    continue
                hop = layout.pin_net.get((load, "QN"))
                nexts = [(other, p) for other, p in layout.nets.get(hop, []) if p == "SI"]
                if len(nexts) != 1 or layout.upper(hop):
                    continue
                after_run = leaf_cell in clock_cells(load) and leaf_cell not in clock_cells(nexts[0][0])
                before_run = leaf_cell not in clock_cells(load) and leaf_cell in clock_cells(nexts[0][0])
                if not (after_run or before_run):
                    continue
                choices.append((distance(place, layout.place(nexts[0][0] if before_run else load)),
                                load, hop, nexts[0][0]))
        if not choices:
            problems.append(f"{name}: no scan flop under {gate} with a chain hop below M5")
            continue
        _, previous, hop, following = min(choices)
        scan_enable = layout.pin_net[(previous, "SE")]
        connections = [c for c in connections if not (c[0] == inst and c[1] == "CLK")]
        connections += [(inst, "CLK", leaf), (inst, "SE", scan_enable), (inst, "SI", hop),
                        (following, "SI", net_name(("register", name, "QN")))]
        scan.append((name, inst, leaf, leaf_pin, previous, following, hop, scan_enable))

    # Nets whose pins change, and how each is routed again: a net with wires
    # on M5 or above that only gains pins keeps its wires and gets a branch;
    # any other is routed anew, which needs its old wires below M5
    before = {net: set(pins) for net, pins in layout.nets.items()}
    after = {net: set(pins) for net, pins in layout.nets.items()}
    for inst, pin, net in connections:
        old = layout.pin_net.get((inst, pin))
        if old is not None:
            after[old].discard((inst, pin))
        after.setdefault(net, set()).add((inst, pin))
    changed = sorted(net for net in after if after[net] != before.get(net))
    new_nets = [net for net in changed if net not in before]
    branch = {}
    full = []
    for net in changed:
        if net in before and before[net] <= after[net] and layout.upper(net):
            gained = after[net] - before[net]
            centre = [layout.place(inst, pin) for inst, pin in gained]
            mid = (sum(x for x, _ in centre) / len(centre), sum(y for _, y in centre) / len(centre))
            branch[net] = min(before[net], key=lambda item: (distance(mid, layout.place(*item)), item))
        else:
            full.append(net)
            if net in before and layout.upper(net):
                problems.append(f"net {net} loses a pin and has wires on {' '.join(layout.upper(net))}")

    # Binding for the spare check
    with open(args.binding, "w") as out:
        out.write("# Generated by scripts/spare_bind.py: the spares that the metal-only patch uses\n")
        out.write("# bind SPARE TYPE PATCH_CELL UNIT DISTANCE_UM PIN=NET ...\n")
        for key, (inst, place) in sorted(bound.items(), key=lambda item: item[1][0]):
            pins = " ".join(f"{pin}={net}" for spare, pin, net in sorted(connections) if spare == inst)
            out.write(f"bind {inst} {cells[key]['kind']} {eco_patch.base_name(key[1])} {unit[key]} "
                      f"{reach_of(key, place):.1f} {pins}\n")

    # Connections and routes for the layout stage
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/spare_bind.py: connections of the metal-only patch\n\n")
        out.write("set metal_connections {\n")
        for inst, pin, net in connections:
            out.write(f"  {{{{{inst}}} {pin} {{{net}}}}}\n")
        out.write("}\n\nset metal_new_nets {\n")
        for net in new_nets:
            out.write(f"  {{{net}}}\n")
        out.write("}\n\nset metal_branch_nets {\n")
        for net, (inst, pin) in sorted(branch.items()):
            out.write(f"  {{{{{net}}} {{{inst}}} {pin}}}\n")
        out.write("}\n\nset metal_full_nets {\n")
        for net in full:
            out.write(f"  {{{net}}}\n")
        out.write("}\n")

    # Report
    lines = []
    need = defaultdict(lambda: defaultdict(int))
    for key in cells:
        need[unit[key]][cells[key]["kind"]] += 1
    kinds = list(plan.types)
    lines.append("need           " + "  ".join(f"{u}: " + " ".join(f"{k} {need[u][k]}" for k in kinds if need[u][k])
                                          for u in sorted(need)))
    for u in sorted(need):
        within = defaultdict(int)
        for kind in kinds:
            for inst, place in spares[kind]:
                points = unit_cells[u]
                if points and min(distance(place, other) for other in points) <= plan.reach:
                    within[kind] += 1
        lines.append(f"within reach   {u}: " + " ".join(f"{k} {within[k]}" for k in kinds))
        for kind in kinds:
            if need[u][kind] > within[kind]:
                problems.append(f"{u} needs {need[u][kind]} {kind}, {within[kind]} within reach")
    for key, (inst, place) in sorted(bound.items(), key=lambda item: item[1][0]):
        lines.append(f"bound          {inst:34} {cells[key]['kind']:6} {eco_patch.base_name(key[1]):28} "
                     f"{unit[key]:8} {reach_of(key, place):5.1f} um from the unit, "
                     f"{distance(place, target[key]):5.1f} um from its loads' mean")
    for net, inst, count, gap in buffers:
        lines.append(f"buffer         {inst} drives {count} far pins of {net}, {gap:.1f} um from its nearest pin")
    for name, inst, leaf, leaf_pin, previous, following, hop, scan_enable in scan:
        lines.append(f"register       {name} on {inst}: clock {leaf} (nearest sink {leaf_pin}), "
                     f"scan after {previous} and before {following}, SE on {scan_enable}")
    lines.append(f"nets           {len(changed)} rerouted: {len(new_nets)} new, {len(branch)} gain pins and "
                 f"keep their wires with a branch, {len(full) - len(new_nets)} are routed anew on their layers")
    for net in changed:
        how = "new" if net in new_nets else "branch to " + "/".join(branch[net]) if net in branch else "anew"
        lines.append(f"net            {net} ({how})")
    for problem in problems:
        lines.append(f"FAIL  {problem}")
    lines.append(f"check          {'FAIL' if problems else 'PASS'}  {len(bound)} of {len(cells)} cells bound")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("net ", "bound"))))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
