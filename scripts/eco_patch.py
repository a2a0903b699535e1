#!/usr/bin/env python3
# ============================================================================
# eco_patch.py    Logic patch of a routed netlist from a new synthesis
# ============================================================================
"""Finds the smallest cones of a new netlist that a routed netlist lacks.

Register, clock gate and macro outputs of both netlists are matched by
instance name (without the suffix that synthesis appends to a flop's name),
ports by name. Both netlists are simulated with the same random values on
those sources, in blocks of different bias so that wide decodes toggle. A
net of the new netlist whose values equal those of a routed net is taken to
be that net. Every sequential input pin whose values differ is a sink, and
its cone is copied back to matched nets. A second simulation with other
values then compares every sink of the patched netlist with the new one, so
a match by chance fails the script. Equivalence checking proves the result.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty and LEF
# ----------------------------------------------------------------------------


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval("lambda v, mask: (" + expression + ") & mask")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
CONSTANT = re.compile(r"^1'[bh]([01])$")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def base_name(name):
    return name.split("$", 1)[0]


KIND = re.compile(r"^(.*?)(x\d+p\d+|xp\d+|x\d+)f?_ASAP7_75t_(R|L|SL)$")


def kind(cell):
    match = KIND.match(cell)
    return match.group(1) if match else cell


def sequential(cell):
    return kind(cell).startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) or cell.startswith("fake")


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output"):
                match = re.match(r"(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                for name in match.group(5).split(","):
                    bits = self.bits(match, clean(name))
                    (self.inputs if word == "input" else self.outputs).extend(bits)
                continue
            if word == "wire":
                continue
            match = ASSIGN.match(statement)
            if match:
                self.aliases[clean(match.group(1))] = clean(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
            cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            if cell not in directions:
                raise SystemExit(f"{path}: cell {cell} of {name} is in no LEF")
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in PIN.findall(pins):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        self.pins[name][f"{pin}[{index}]"] = bit
                else:
                    self.pins[name][pin] = clean(net)
            for pin in self.pins[name]:
                if pin not in directions[cell]:
                    raise SystemExit(f"{path}: {cell} has no pin {pin}")
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if self.output(name, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[self.resolve(net)].append((name, pin))
        self.by_base = {}
        for name, cell in self.cells.items():
            if sequential(cell):
                self.by_base[base_name(name)] = name
        # The tree stage's copies of a clock gate carry a _partN suffix and
        # the original's inputs, so they take the original's sinks too
        self.copies = defaultdict(list)
        for name, cell in self.cells.items():
            match = re.match(r"^(.*)_part\d+$", name)
            if sequential(cell) and match and match.group(1) in self.by_base:
                self.copies[match.group(1)].append(name)

    def instances_of(self, base):
        """The instance of a register, gate or macro and its copies."""
        if base not in self.by_base:
            return []
        return [self.by_base[base]] + sorted(self.copies.get(base, []))

    @staticmethod
    def bits(match, name):
        if not match.group(2):
            return [name]
        high, low = int(match.group(3)), int(match.group(4))
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]

    def output(self, name, pin):
        return self.directions[self.cells[name]].get(pin) == "OUTPUT"

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Share of ones on every source in each block of patterns, as the number of
# random words combined: 1 is a half, 3 with AND an eighth, 3 with OR seven
# eighths, and so on
BIASES = [("and", 1), ("and", 1), ("and", 3), ("or", 3), ("and", 5), ("or", 5), ("and", 2), ("or", 2)]
BLOCK = 512
SOURCES = {}


class Simulator:
    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.width = BLOCK * len(BIASES)
        self.mask = (1 << self.width) - 1
        self.values = {}
        self.depth = {}
        self.compiled = {}

    def source_value(self, key):
        cache_key = (self.seed, key)
        if cache_key not in SOURCES:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            for index, (combine, words) in enumerate(BIASES):
                block = generator.getrandbits(BLOCK)
                for _ in range(words - 1):
                    word = generator.getrandbits(BLOCK)
                    block = block & word if combine == "and" else block | word
                value |= block << (index * BLOCK)
            SOURCES[cache_key] = value
        return SOURCES[cache_key]

    def source_key(self, net):
        match = CONSTANT.match(net)
        if match:
            return ("const", match.group(1))
        source = self.netlist.driver.get(net)
        if source is None:
            return ("port", net)
        name, pin = source
        if sequential(self.netlist.cells[name]):
            return ("reg", base_name(name), pin)
        return None

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions.get(cell, {}).get(pin)
            if text is None:
                raise SystemExit(f"{self.netlist.path}: no function for {cell}/{pin}")
            self.compiled[key] = compile_function(text)
        return self.compiled[key]

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.source_key(top)
            if key is not None:
                if key[0] == "const":
                    self.values[top] = self.mask if key[1] == "1" else 0
                else:
                    self.values[top] = self.source_value(key)
                self.depth[top] = 0
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            inputs = {input_pin: self.netlist.resolve(input_net)
                      for input_pin, input_net in self.netlist.pins[name].items()
                      if not self.netlist.output(name, input_pin)}
            pending = [input_net for input_net in inputs.values() if input_net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            cell = self.netlist.cells[name]
            arguments = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            self.values[top] = self.function(cell, pin)(arguments, self.mask)
            self.depth[top] = 1 + max((self.depth[input_net] for input_net in inputs.values()), default=0)
            stack.pop()
        return self.values[net]


def informative(value, width):
    ones = bin(value).count("1")
    return 16 <= ones <= width - 16


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def sink_pins(netlist, name):
    cell = netlist.cells[name]
    for pin, net in netlist.pins[name].items():
        if netlist.output(name, pin):
            continue
        if pin in ("CLK", "clk", "SE", "SI") or pin.startswith("clk"):
            continue
        yield pin, net


def build_patch(routed, new, functions, seed, scan_ports, forced, refused):
    routed_sim = Simulator(routed, functions, seed)
    new_sim = Simulator(new, functions, seed)
    width = routed_sim.width

    # Routed nets by their values, the shallowest first
    for net in list(routed.driver) + routed.inputs:
        routed_sim.value(net)
    by_value = {}
    for net in sorted(routed_sim.values, key=lambda net: (routed_sim.depth[net], net)):
        if routed.driver.get(net) and routed.cells[routed.driver[net][0]].startswith("ICG"):
            continue
        by_value.setdefault(routed_sim.values[net], net)

    def matched(net):
        if new.resolve(net) in refused:
            return None
        value = new_sim.value(net)
        if not informative(value, width):
            key = new_sim.source_key(new.resolve(net))
            if key is None or key[0] != "const":
                return None
        return by_value.get(value)

    # Sinks: sequential input pins whose values differ
    sinks = []
    new_registers = []
    for name, cell in sorted(new.cells.items()):
        if not sequential(cell):
            continue
        routed_names = routed.instances_of(base_name(name))
        if not routed_names:
            new_registers.append(name)
            continue
        for routed_name in routed_names:
            for pin, net in sink_pins(new, name):
                routed_net = routed.pins[routed_name].get(pin)
                if routed_net is None or routed_sim.value(routed_net) != new_sim.value(net) \
                   or (routed_name, pin) in forced:
                    sinks.append((routed_name, pin, new.resolve(net)))
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in scan_ports):
            continue
        if port not in routed.outputs or routed_sim.value(port) != new_sim.value(port):
            raise SystemExit(f"output port {port} changes: the patch covers sequential pins only")
    # The tree stage's copies of a clock gate carry a _partN suffix
    removed = sorted(name for name, cell in routed.cells.items()
                     if sequential(cell) and base_name(name) not in new.by_base
                     and re.sub(r"_part\d+$", "", base_name(name)) not in new.by_base)

    # Cones from every sink back to matched nets
    gates = {}
    connections = {}

    def connect(net):
        net = new.resolve(net)
        if net in connections:
            return connections[net]
        source = new.driver.get(net)
        if source and sequential(new.cells[source[0]]) and base_name(source[0]) in routed.by_base:
            routed_name = routed.by_base[base_name(source[0])]
            routed_net = routed.pins[routed_name].get(source[1])
            if routed_net is None:
                raise SystemExit(f"{routed_name} has no pin {source[1]}")
            connections[net] = ("routed", routed.resolve(routed_net))
            return connections[net]
        match = matched(net)
        if match is not None:
            connections[net] = ("routed", match)
            return connections[net]
        name, pin = new.driver[net]
        cell = new.cells[name]
        if sequential(cell):
            if base_name(name) in routed.by_base:
                raise SystemExit(f"{name}/{pin} has no routed net of equal value")
            connections[net] = ("register", name, pin)
            return connections[net]
        connections[net] = ("patch", net)
        if name not in gates:
            gates[name] = None
            gates[name] = {pin_name: connect(pin_net) if not new.output(name, pin_name) else ("patch", new.resolve(pin_net))
                           for pin_name, pin_net in new.pins[name].items()}
        return connections[net]

    sink_list = [(routed_name, pin, connect(net)) for routed_name, pin, net in sinks]

    # Every routed net of a buffer or inverter-pair tree carries the same
    # value, so the layout stage may take the nearest of them
    for net, connection in list(connections.items()):
        if connection[0] == "routed":
            family = buffer_family(routed, connection[1])
            connections[net] = ("routed", connection[1], *[other for other in family if other != connection[1]])
    gates_fixed = {}
    for name, pins in gates.items():
        gates_fixed[name] = {pin: (connections[new.resolve(new.pins[name][pin])]
                                   if connection[0] == "routed" else connection)
                             for pin, connection in pins.items()}
    gates.clear()
    gates.update(gates_fixed)
    sink_list = [(routed_name, pin, connections[new.resolve(net)] if connection[0] == "routed" else connection)
                 for (routed_name, pin, net), (_, _, connection) in zip(sinks, sink_list)]
    used = {}
    for net, connection in connections.items():
        used[net] = connection
    registers = []
    for name in new_registers:
        registers.append((name, new.cells[name],
                          {pin: connect(net) for pin, net in sink_pins(new, name)},
                          {pin: new.resolve(net) for pin, net in new.pins[name].items() if pin in ("CLK", "clk")}))
    return gates, sink_list, registers, removed, connections


# ----------------------------------------------------------------------------
# Check by a second simulation
# ----------------------------------------------------------------------------

def check_patch(routed, new, functions, gates, sinks, registers, seed):
    """Evaluates every sink of the patch on fresh values and compares it."""
    routed_sim = Simulator(routed, functions, seed)
    new_sim = Simulator(new, functions, seed)
    patch_values = {}

    def value(connection):
        if connection[0] == "routed":
            return routed_sim.value(connection[1])
        if connection[0] == "register":
            return new_sim.source_value(("reg", base_name(connection[1]), connection[2]))
        net = connection[1]
        if net not in patch_values:
            name, pin = new.driver[net]
            arguments = {input_pin: value(input_connection) for input_pin, input_connection in gates[name].items()
                         if not new.output(name, input_pin)}
            patch_values[net] = new_sim.function(new.cells[name], pin)(arguments, new_sim.mask)
        return patch_values[net]

    failures = 0
    for routed_name, pin, connection in sinks:
        new_name = new.by_base[re.sub(r"_part\d+$", "", base_name(routed_name))]
        if value(connection) != new_sim.value(new.pins[new_name][pin]):
            print(f"check: {routed_name}/{pin} differs from the new netlist", file=sys.stderr)
            failures += 1
    for name, _, pins, _ in registers:
        for pin, connection in pins.items():
            if value(connection) != new_sim.value(new.pins[name][pin]):
                print(f"check: new register {name}/{pin} differs from the new netlist", file=sys.stderr)
                failures += 1
    return failures


TRANSPARENT = re.compile(r"^(BUF|HB\d|INV)")


def buffer_family(routed, start, limit=64):
    """Nets of the buffer and inverter tree around start with its polarity."""
    net, parity = start, 0
    for _ in range(32):
        source = routed.driver.get(net)
        if source is None or not TRANSPARENT.match(kind(routed.cells[source[0]])):
            break
        name = source[0]
        if kind(routed.cells[name]) == "INV":
            parity ^= 1
        net = routed.resolve(routed.pins[name]["A"])
    family = []
    stack = [(net, parity)]
    seen = set()
    while stack and len(family) < limit:
        net, polarity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if polarity == 0:
            family.append(net)
        for name, pin in routed.loads.get(net, []):
            if pin == "A" and TRANSPARENT.match(kind(routed.cells[name])):
                output = routed.resolve(routed.pins[name]["Y"])
                stack.append((output, polarity ^ (kind(routed.cells[name]) == "INV")))
    if start not in family:
        family.append(start)
    return family


def cone_matches(new, key, connections):
    """The matched nets in the patch cone of one sink, to be refused."""
    name, pin = key
    base = re.sub(r"_part\d+$", "", base_name(name))
    start = new.resolve(new.pins[new.by_base[base]][pin])
    stack = [start]
    seen = set()
    refused = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        connection = connections.get(net)
        if connection is None:
            continue
        if connection[0] == "routed":
            source = new.driver.get(net)
            if source is None or not sequential(new.cells[source[0]]):
                refused.add(net)
            continue
        source = new.driver.get(net)
        if source:
            name, _ = source
            stack.extend(new.resolve(input_net) for input_pin, input_net in new.pins[name].items()
                         if not new.output(name, input_pin))
    return refused


# ----------------------------------------------------------------------------
# Exact check: both netlists cut at their registers, compared by ABC
# ----------------------------------------------------------------------------

def identifier(text):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group(0)):02x}", text)


def source_keys(netlist):
    keys = {}
    for net in set(netlist.driver) | set(netlist.inputs):
        match = CONSTANT.match(net)
        source = netlist.driver.get(net)
        if source is None:
            keys[net] = ("port", net)
        elif sequential(netlist.cells[source[0]]):
            keys[net] = ("reg", base_name(source[0]), source[1])
    return keys


def write_comb(path, netlist, outputs, extra_gates=None, declare=()):
    """outputs: {(base, pin): net}; extra_gates: {name: (cell, {pin: net})}"""
    keys = source_keys(netlist)
    net_name = {}

    def wire(net):
        net = netlist.resolve(net)
        match = CONSTANT.match(net)
        if match:
            return "1'b" + match.group(1)
        if net in keys:
            key = keys[net]
            return identifier("src:" + ":".join(key[1:]) if key[0] == "reg" else "port:" + key[1])
        return identifier("w:" + net)

    lines = []
    inputs = set()
    body = []
    gates = dict((name, (netlist.cells[name], netlist.pins[name])) for name in netlist.cells
                 if not sequential(netlist.cells[name]) and netlist.pins[name])
    for name, (cell, pins) in list(gates.items()) + list((extra_gates or {}).items()):
        connections = []
        for pin, net in pins.items():
            if "[" in pin:
                continue
            text = net if net.startswith(("n_", "1'b")) else wire(net)
            connections.append(f".{pin}({text})")
            if text.startswith("n_src") or text.startswith("n_port"):
                inputs.add(text)
        body.append(f"  {cell} {identifier('i:' + name)} ({', '.join(connections)});")
    output_names = []
    assigns = []
    for (base, pin), net in sorted(outputs.items()):
        name = identifier("out:" + base + ":" + pin)
        output_names.append(name)
        text = net if net.startswith(("n_", "1'b")) else wire(net)
        if text.startswith("n_src") or text.startswith("n_port"):
            inputs.add(text)
        assigns.append(f"  assign {name} = {text};")
    wires = set()
    for line in body + assigns:
        wires.update(re.findall(r"\b(n_w_[A-Za-z0-9_]+)", line))
    inputs.update(declare)
    with open(path, "w") as out:
        out.write("module comb (" + ", ".join(sorted(inputs) + output_names) + ");\n")
        for name in sorted(inputs):
            out.write(f"  input {name};\n")
        for name in output_names:
            out.write(f"  output {name};\n")
        for name in sorted(wires):
            out.write(f"  wire {name};\n")
        out.write("\n".join(body + assigns) + "\nendmodule\n")
    return inputs


def exact_check(routed, new, gates, sinks, registers, liberty_files, work, scan_ports):
    """Returns the (base, pin) outputs that differ, from ABC's cec, one at a time."""
    import os
    import subprocess
    new_outputs = {}
    routed_outputs = {}
    sink_map = {(name, pin): connection for name, pin, connection in sinks}

    def patch_text(connection):
        if connection[0] == "routed":
            return routed.resolve(connection[1])
        if connection[0] == "register":
            return identifier("src:" + base_name(connection[1]) + ":" + connection[2])
        return identifier("p:" + connection[1])

    for name, cell in new.cells.items():
        if not sequential(cell):
            continue
        for routed_name in routed.instances_of(base_name(name)):
            for pin, net in sink_pins(new, name):
                new_outputs[(routed_name, pin)] = net
                if (routed_name, pin) in sink_map:
                    routed_outputs[(routed_name, pin)] = patch_text(sink_map[(routed_name, pin)])
                elif pin in routed.pins[routed_name]:
                    routed_outputs[(routed_name, pin)] = routed.pins[routed_name][pin]
    for name, cell, pins, _ in registers:
        for pin, connection in pins.items():
            new_outputs[(name, pin)] = new.pins[name][pin]
            routed_outputs[(name, pin)] = patch_text(connection)
    common = set(new_outputs) & set(routed_outputs)
    extra = {}
    for name, pins in gates.items():
        extra[identifier("p:" + name)] = (new.cells[name], {pin: patch_text(connection)
                                                           for pin, connection in pins.items()})
    new_inputs = write_comb(f"{work}/comb_new.v", new, {key: new_outputs[key] for key in common})
    routed_inputs = write_comb(f"{work}/comb_routed.v", routed, {key: routed_outputs[key] for key in common}, extra)
    write_comb(f"{work}/comb_new.v", new, {key: new_outputs[key] for key in common}, declare=routed_inputs)
    write_comb(f"{work}/comb_routed.v", routed, {key: routed_outputs[key] for key in common}, extra,
               declare=new_inputs)
    libraries = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files)
    runs = {}
    for side in ("new", "routed"):
        script = (f"{libraries} read_verilog {work}/comb_{side}.v; hierarchy -top comb; flatten; "
                  f"techmap; opt_clean; write_blif {work}/comb_{side}.blif")
        runs[side] = subprocess.Popen(["yosys", "-q", "-p", script], stdout=subprocess.PIPE,
                                      stderr=subprocess.PIPE, text=True)
    for side, run in runs.items():
        _, errors = run.communicate()
        if run.returncode != 0:
            raise SystemExit(f"yosys failed on comb_{side}.v: {errors[-2000:]}")
    run = subprocess.run(["yosys-abc", "-c", f"cec -T 600 {work}/comb_new.blif {work}/comb_routed.blif"],
                         capture_output=True, text=True)
    output = run.stdout + run.stderr
    with open(f"{work}/cec.log", "a") as log:
        log.write(output)
    if "Networks are equivalent" in output:
        return []
    names = {identifier("out:" + base + ":" + pin): (base, pin) for base, pin in common}
    failing = [names[word] for word in re.findall(r"^Output (n_out_[A-Za-z0-9_]+): Value", output, re.M)
               if word in names]
    if not failing:
        raise SystemExit(f"cec gave no verdict:\n{output[-2000:]}")
    return failing


# ----------------------------------------------------------------------------
# Nearest net of a buffer tree
# ----------------------------------------------------------------------------

def read_positions(path):
    positions = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
                    positions[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return positions


def choose_nets(routed, positions, gates, sinks, registers):
    """Places the new cells at the mean of their loads, as the layout stage
    does, and takes for each routed input the net of its buffer tree whose
    driver is nearest."""
    loads = defaultdict(list)
    for name, pins in gates.items():
        for pin, connection in pins.items():
            if connection[0] in ("patch", "register") and pin != "__cell__":
                loads[connection[1:]].append(("gate", name))
    for name, _, pins, _ in registers:
        for pin, connection in pins.items():
            if connection[0] in ("patch", "register"):
                loads[connection[1:]].append(("register", name))
    place = {}
    for routed_name, pin, connection in sinks:
        if connection[0] in ("patch", "register"):
            loads[connection[1:]].append(("sink", routed_name))

    def outputs(kind_name):
        kind_, name = kind_name
        if kind_ == "gate":
            return [tuple(connection[1:]) for pin, connection in gates[name].items()
                    if pin != "__cell__" and connection[0] == "patch" and new_output(name, pin)]
        return [(name, "QN")]

    cells = [("gate", name) for name in gates] + [("register", name) for name, _, _, _ in registers]
    for _ in range(40):
        moved = False
        for cell in cells:
            if cell in place:
                continue
            points = []
            for net in outputs(cell):
                for load in loads.get(net, []):
                    if load[0] == "sink":
                        points.append(positions[load[1]])
                    elif load in place:
                        points.append(place[load])
            if points:
                place[cell] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                moved = True
        if not moved:
            break

    def nearest(connection, point):
        if connection[0] != "routed":
            return connection
        if len(connection) < 3 or point is None:
            return connection[:2]
        best = None
        for net in connection[1:]:
            source = routed.driver.get(net)
            if source is None or source[0] not in positions:
                continue
            x, y = positions[source[0]]
            distance = abs(x - point[0]) + abs(y - point[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        return ("routed", best[1]) if best else connection[:2]

    for name, pins in gates.items():
        for pin, connection in list(pins.items()):
            if pin != "__cell__":
                pins[pin] = nearest(connection, place.get(("gate", name)))
    for index, (name, cell, pins, clocks) in enumerate(registers):
        for pin, connection in list(pins.items()):
            pins[pin] = nearest(connection, place.get(("register", name)))
    for index, (routed_name, pin, connection) in enumerate(sinks):
        sinks[index] = (routed_name, pin, nearest(connection, positions.get(routed_name)))


def new_output(name, pin):
    return pin in new_output.outputs.get(name, ())


# ----------------------------------------------------------------------------
# Cells that the rewired sinks leave without loads
# ----------------------------------------------------------------------------

def swept_cells(routed, sinks, gates, registers):
    loads = {net: list(pins) for net, pins in routed.loads.items()}
    for name, pins in gates.items():
        for pin, connection in pins.items():
            if pin != "__cell__" and connection[0] == "routed":
                loads.setdefault(routed.resolve(connection[1]), []).append(("patch:" + name, pin))
    for name, _, pins, _ in registers:
        for pin, connection in pins.items():
            if connection[0] == "routed":
                loads.setdefault(routed.resolve(connection[1]), []).append(("patch:" + name, pin))
    queue = []
    for name, pin, _ in sinks:
        net = routed.resolve(routed.pins[name][pin])
        loads[net] = [load for load in loads.get(net, []) if load != (name, pin)]
        queue.append(net)
    removed = []
    gone = set()
    while queue:
        net = queue.pop(0)
        if loads.get(net) or net in routed.outputs:
            continue
        source = routed.driver.get(net)
        if source is None:
            continue
        name = source[0]
        if name in gone or sequential(routed.cells[name]):
            continue
        outputs = [routed.resolve(other) for pin, other in routed.pins[name].items() if routed.output(name, pin)]
        if any(loads.get(other) or other in routed.outputs for other in outputs):
            continue
        gone.add(name)
        removed.append(name)
        for pin, other in routed.pins[name].items():
            if not routed.output(name, pin):
                other = routed.resolve(other)
                loads[other] = [load for load in loads.get(other, []) if load[0] != name]
                queue.append(other)
    return removed


# ----------------------------------------------------------------------------
# Tcl data for the layout stage
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def tcl_connection(connection):
    return "{" + " ".join(tcl_word(str(part)) for part in connection) + "}"


def write_tcl(path, gates, sinks, registers, removed):
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_patch.py: the logic patch of the functional ECO\n\n")
        out.write("set eco_gates {\n")
        for name, pins in sorted(gates.items()):
            out.write("  {" + tcl_word(name) + " " + tcl_word(pins["__cell__"]) + " {")
            out.write(" ".join(tcl_word(pin) + " " + tcl_connection(connection)
                               for pin, connection in sorted(pins.items()) if pin != "__cell__"))
            out.write("}}\n")
        out.write("}\n\nset eco_sinks {\n")
        for routed_name, pin, connection in sinks:
            out.write("  {" + tcl_word(routed_name) + " " + tcl_word(pin) + " " + tcl_connection(connection) + "}\n")
        out.write("}\n\nset eco_registers {\n")
        for name, cell, pins, clocks in registers:
            out.write("  {" + tcl_word(name) + " " + tcl_word(cell) + " {")
            out.write(" ".join(tcl_word(pin) + " " + tcl_connection(connection) for pin, connection in sorted(pins.items())))
            out.write("}}\n")
        out.write("}\n\nset eco_removed_registers {" + " ".join(tcl_word(name) for name in removed) + "}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout, for the places of cells")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="marinera")
    parser.add_argument("--work", required=True, help="folder for the exact check")
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--scan-port", action="append", default=[],
                        help="output ports that scan drives after synthesis, not compared")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    routed = Netlist(args.routed, directions)
    new = Netlist(args.new, directions)

    positions = read_positions(args.def_file)
    forced = set()
    refused = set()
    for round_number in range(1, args.rounds + 1):
        gates, sinks, registers, removed, connections = build_patch(routed, new, functions, args.seed,
                                                                    args.scan_port, forced, refused)
        new_output.outputs = {name: {pin for pin in new.pins[name] if new.output(name, pin)} for name in gates}
        choose_nets(routed, positions, gates, sinks, registers)
        failures = check_patch(routed, new, functions, gates, sinks, registers, args.seed + ":check")
        failing = exact_check(routed, new, gates, sinks, registers, args.liberty, args.work, args.scan_port)
        print(f"round {round_number}: {len(gates)} gates, {len(sinks)} sinks, "
              f"{len(failing)} outputs differ: {failing[:5]}")
        if not failing:
            break
        sink_keys = {(name, pin) for name, pin, _ in sinks}
        sink_keys |= {(name, pin) for name, _, pins, _ in registers for pin in pins}
        for key in failing:
            if key in sink_keys:
                refused.update(cone_matches(new, key, connections))
            else:
                forced.add(key)
    else:
        raise SystemExit(f"the patch still differs after {args.rounds} rounds")

    swept = swept_cells(routed, sinks, gates, registers)
    for name in gates:
        gates[name]["__cell__"] = new.cells[name]
    write_tcl(args.tcl, gates, sinks, registers, removed)

    kinds = defaultdict(int)
    for name in gates:
        kinds[kind(new.cells[name])] += 1
    lines = [f"patch          {len(gates)} gates, {len(registers)} new registers, "
             f"{len(removed)} removed registers, {len(sinks)} pins rewired",
             "gates          " + ", ".join(f"{name} {count}" for name, count in sorted(kinds.items()))]
    lines += [f"sink           {name}/{pin}" for name, pin, _ in sinks]
    lines += [f"new register   {name} ({cell})" for name, cell, _, _ in registers]
    lines += [f"removed        {name}" for name in removed]
    new_nets = {connection[1:] for pins in gates.values() for pin, connection in pins.items()
                if pin != "__cell__" and connection[0] in ("patch", "register")}
    new_nets |= {(name, "QN") for name, _, _, _ in registers}
    changed = {connection[1] for pins in gates.values() for pin, connection in pins.items()
               if pin != "__cell__" and connection[0] == "routed"}
    changed |= {connection[1] for _, _, pins, _ in registers for connection in pins.values() if connection[0] == "routed"}
    changed |= {routed.resolve(routed.pins[name][pin]) for name, pin, _ in sinks}
    changed |= {connection[1] for _, _, connection in sinks if connection[0] == "routed"}
    changed |= {routed.resolve(net) for name in swept for pin, net in routed.pins[name].items()}
    lines.append(f"nets           {len(new_nets)} new, {len(changed)} routed nets gain or lose a pin "
                 f"(the swept cells' included), 2 scan chain nets for each new register")
    lines.append(f"swept          {len(swept)} cells that the rewired pins leave without loads")
    lines += [f"swept cell     {name} ({routed.cells[name]})" for name in swept]
    lines.append(f"check          {'FAIL' if failures else 'PASS'}  {failures} sinks differ on a second simulation")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
