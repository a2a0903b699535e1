#!/usr/bin/env python3
# ============================================================================
# handoff_views.py    Hand-off constraints, view checks and manifest
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys

EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_clock_groups", "set_disable_timing")
SOURCED_WORDS = ("source", "at_mean_arrival", "mean_clock_arrival", "clock_arrival")
INTERFACES = [("crossbar", r"xre[qs]_|xrsp_"), ("channel request", r"creq\d_"), ("lanes", r"rx_"), ("AHB", r"h"),
              ("scan chains", r"scan_")]


class Unreadable(Exception):
    pass


class Verdict:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, passed, detail):
        if passed:
            self.passed += 1
            print(f"pass  {name:<28} {detail}")
        else:
            self.failed += 1
            print(f"FAIL  {name:<28} {detail}")

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def base_and_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def named(kind, statement):
    names = []
    for braced, bare in re.findall(rf"\[{kind} (?:\{{([^}}]*)\}}|([^\]\s]+))\]", statement):
        names += (braced or bare).split()
    return names


def sdc_statements(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines()]


# ============================================================================
# Hand-off constraints
# ============================================================================

# Comment paragraphs of the source that stand above an exception, with the
# exception's own lines
def exception_reasons(path):
    reasons = []
    with open(path) as handle:
        paragraphs = handle.read().split("\n\n")
    for paragraph in paragraphs:
        lines = paragraph.strip().splitlines()
        comments = [line.lstrip("# ").rstrip() for line in lines
                    if line.startswith("#") and not re.match(r"#\s*=+$", line)]
        code = [line.strip() for line in lines if not line.startswith("#") and line.strip()]
        exceptions = [line for line in code if line.split()[0] in EXCEPTIONS]
        if exceptions:
            reasons.append((comments, exceptions))
    return reasons


def write_sdc(args):
    with open(args.written) as handle:
        body = handle.read()
    title = "?"
    with open(args.source) as handle:
        for line in handle:
            match = re.match(r"#\s+\S+\.sdc\s+(.+)$", line)
            if match:
                title = match.group(1).strip()
                break

    # The hand-off set stands alone, so nothing sourced may survive in it
    leftovers = [line for line in body.splitlines()
                 if not line.startswith("#") and any(re.search(rf"\b{word}\b", line) for word in SOURCED_WORDS)]
    if leftovers:
        print(f"FAIL  stands alone     {args.out} would keep '{leftovers[0][:100]}'")
        return 1
    if "-reference_pin" not in body:
        print(f"FAIL  resolved         {args.written} names no reference register, so its clock trees were not used")
        return 1

    rule = "# " + "=" * 76
    name = os.path.basename(args.out)
    lines = [rule, f"# {name:<12}{title}, resolved on the routed block", rule, ""]
    lines += [f"# Written by make handoff, run {args.run}, commit {args.commit}, from the",
              f"# {args.mode} mode source ({title}).",
              f"# The source was read on the routed block at {args.corner} with the clock trees",
              "# built, clocks propagated and the block's extracted parasitics, and",
              "# written back by the timer. Each port budget names the register that",
              "# the source chose as its clock reference, so the file sources nothing.", ""]
    lines += ["# Reasons of the exceptions, as the source gives them", "#"]
    for comments, exceptions in exception_reasons(args.source):
        lines += [f"#   {line}" for line in exceptions]
        lines += [f"#       {line}" for line in comments] + ["#"]
    lines += ["", body]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"constraints: {args.out} from {args.source}, {len(exception_reasons(args.source))} reasons kept")
    return 0


# ============================================================================
# Readers of the views
# ============================================================================

def read_liberty(path, cell_name):
    pins = {}
    stack = []
    timing = None
    direction_of_bus = None
    in_cell = False
    found = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if header:
                group, name = header.groups()
                stack.append((group, name))
                if group == "cell":
                    in_cell = name == cell_name
                    found = found or in_cell
                elif in_cell and group == "bus":
                    direction_of_bus = None
                elif in_cell and group == "pin" and len(stack) >= 2:
                    pins[name] = {"direction": direction_of_bus if stack[-2][0] == "bus" else None,
                                  "clock": False, "arcs": []}
                elif in_cell and group == "timing":
                    timing = {"type": None, "related": None}
                continue
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and in_cell and stack:
                key, value = attribute.groups()
                group, name = stack[-1]
                if group == "bus" and key == "direction":
                    direction_of_bus = value
                elif group == "pin" and key == "direction":
                    pins[name]["direction"] = value
                elif group == "pin" and key == "clock":
                    pins[name]["clock"] = value == "true"
                elif group == "timing" and key == "timing_type":
                    timing["type"] = value
                elif group == "timing" and key == "related_pin":
                    timing["related"] = value
            closes = line.count("}") - line.count("{") if not header else 0
            for _ in range(max(closes, 0)):
                if not stack:
                    raise Unreadable(f"{path}:{number}: unbalanced braces")
                group, name = stack.pop()
                if group == "timing" and in_cell and timing is not None:
                    owner = next((item for item in reversed(stack) if item[0] == "pin"), None)
                    if owner:
                        pins[owner[1]]["arcs"].append((timing["type"], timing["related"]))
                    timing = None
                elif group == "cell":
                    in_cell = False
    if not found:
        raise Unreadable(f"{path}: no cell {cell_name}")
    if stack:
        raise Unreadable(f"{path}: ends inside {stack[-1][0]}")
    return pins


def read_netlist(path, module):
    ports = {}
    connected = {}
    drivers = {}
    text = open(path).read()
    start = re.search(rf"^module {re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise Unreadable(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if msb:
            ports[name] = (direction, set(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)))
        else:
            ports[name] = (direction, {None})
    if not ports:
        raise Unreadable(f"{path}: module {module} declares no ports")

    # Connections by instance: the port bits that reach a cell, and the
    # cell that drives each net through its Y or L or H pin
    for master, instance, pins in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        links = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", pins))
        for pin, net in links.items():
            net = net.strip().replace("\\", "").replace(" ", "")
            connected[net] = connected.get(net, 0) + 1
            if pin in ("Y", "L", "H"):
                drivers[net] = (master, links.get("A", "").strip())
    return ports, connected, drivers


def read_lef(path, macro):
    ports = {}
    supplies = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                inside = words[1] == macro
            elif inside and words[:1] == ["PIN"]:
                current = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif inside and current and words[:1] == ["DIRECTION"]:
                current["direction"] = words[1].rstrip(";").lower()
            elif inside and current and words[:1] == ["USE"]:
                current["use"] = words[1].rstrip(";")
            elif inside and current and words[:2] == ["END", current["name"]]:
                base, bit = base_and_bit(current["name"])
                if current["use"] in ("POWER", "GROUND"):
                    supplies[current["name"]] = current["use"]
                else:
                    entry = ports.setdefault(base, (current["direction"], set()))
                    if entry[0] != current["direction"]:
                        raise Unreadable(f"{path}: bus {base} mixes directions")
                    entry[1].add(bit)
                current = None
    if not ports:
        raise Unreadable(f"{path}: no pins of macro {macro}")
    return ports, supplies


def sdc_ports(statements):
    directions = {}
    conflicts = []
    clocks = {}
    for statement in statements:
        if not statement or statement.startswith("#"):
            continue
        command = statement.split()[0]
        names = named("get_ports", statement)
        if command in ("create_clock", "set_driving_cell", "set_input_delay", "set_case_analysis"):
            side = "input"
        elif command in ("set_load", "set_output_delay"):
            side = "output"
        else:
            continue
        if command == "create_clock":
            clock = re.search(r"-name (\S+)", statement)
            if clock and names:
                clocks[clock.group(1)] = names[0]
        for name in names:
            if directions.get(name, side) != side:
                conflicts.append(name)
            directions[name] = side
    ports = {}
    for name, side in directions.items():
        base, bit = base_and_bit(name)
        ports.setdefault(base, (side, set()))[1].add(bit)
    return ports, clocks, conflicts


def liberty_ports(pins):
    ports = {}
    for name, pin in pins.items():
        base, bit = base_and_bit(name)
        ports.setdefault(base, (pin["direction"], set()))[1].add(bit)
    return ports


# ============================================================================
# Timing model check
# ============================================================================

def port_clocks(statements):
    own = {}
    for statement in statements:
        words = statement.split()
        if not words or words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        clock = re.search(r"-clock (\[get_clocks [^\]]*\])", statement)
        for name in named("get_ports", statement):
            if clock:
                own.setdefault(name, set()).update(named("get_clocks", clock.group(1)))
    return own


# Clocks, constants, port budgets and driving cells that a set of
# constraints gives, in the form that the timer writes them
def mode_settings(statements):
    clocks, held, budgets, driven = {}, {}, {}, []
    for statement in statements:
        words = statement.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", statement)
            period = re.search(r"-period (\S+)", statement)
            if not name or not period:
                raise Unreadable(f"cannot read '{statement[:100]}'")
            clocks[name.group(1)] = float(period.group(1))
        elif words[0] == "set_case_analysis":
            if len(words) < 3:
                raise Unreadable(f"cannot read '{statement[:100]}'")
            for port in named("get_ports", statement):
                held[port] = words[1]
        elif words[0] in ("set_input_delay", "set_output_delay"):
            if len(words) < 2 or not re.fullmatch(r"-?[\d.]+", words[1]):
                raise Unreadable(f"no delay value in '{statement[:100]}'")
            clock = re.search(r"-clock (\[get_clocks [^\]]*\])", statement)
            edges = " ".join(word for word in words if word in ("-min", "-max", "-rise", "-fall", "-clock_fall"))
            for port in named("get_ports", statement):
                key = (words[0], port, " ".join(named("get_clocks", clock.group(1))) if clock else "", edges)
                budgets[key] = float(words[1])
        elif words[0] == "set_driving_cell":
            driven += named("get_ports", statement)
    return clocks, held, budgets, driven


# Ports that a -from exception takes out of hold checks altogether
def hold_excluded(statements):
    ports = set()
    for statement in statements:
        words = statement.split()
        if words and words[0] == "set_false_path" and "-hold" in words and "-to" not in words \
                and "-through" not in words:
            ports.update(named("get_ports", statement.split("-from", 1)[-1]))
    return ports


def constant_output(net, connected, drivers, depth=6):
    while depth and net in drivers:
        master, source = drivers[net]
        if master.startswith("TIE"):
            return True
        if not master.startswith(("BUF", "INV")):
            return False
        net, depth = source, depth - 1
    return False


def liberty_library(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                return match.group(1)
    raise Unreadable(f"{path}: no library group")


def check_model(args):
    verdict = Verdict()
    try:
        library = liberty_library(args.lib)
        pins = read_liberty(args.lib, args.design)
        statements = sdc_statements(args.sdc)
        ports, connected, drivers = read_netlist(args.netlist, args.design)
        model_statements = sdc_statements(args.model_sdc)
        periods, held, budgets, _ = mode_settings(statements)
        model_periods, model_held, model_budgets, model_driven = mode_settings(model_statements)
    except (OSError, Unreadable) as problem:
        verdict.check("readable", False, str(problem))
        return 1
    own = port_clocks(statements)
    clock_ports = sdc_ports(statements)[1]
    clock_of_port = {port: clock for clock, port in clock_ports.items()}
    source = os.path.basename(args.sdc)

    # A chip timer tells models apart by library name, so each file holds
    # its own
    stem = os.path.splitext(os.path.basename(args.lib))[0]
    verdict.check("library", library == stem, f"library {library} in {os.path.basename(args.lib)}")

    # Constraints the model was written under, against those of its mode
    values = sorted({f"{period:g}" for period in periods.values()}, key=float)
    differ = [f"{clock} {model_periods.get(clock, 'missing')}" for clock in sorted(set(periods) | set(model_periods))
              if model_periods.get(clock) != periods.get(clock)]
    verdict.check("model clocks", bool(periods) and not differ,
                  f"{len(periods)} clocks of {source}, {' and '.join(values)} ps"
                  + (f", differ: {differ[:6]}" if differ else ""))
    constants = ", ".join(f"{port} {value}" for port, value in sorted(held.items())) or "none"
    verdict.check("model case analysis", model_held == held, f"{constants} as in {source}"
                  + ("" if model_held == held else f", model: {dict(sorted(model_held.items()))}"))
    differ = sorted({key[1] for key in set(budgets) | set(model_budgets) if budgets.get(key) != model_budgets.get(key)})
    verdict.check("model budgets", bool(budgets) and not differ,
                  f"{len(budgets)} port delays as in {source}" + (f", differ: {compress(differ)[:120]}" if differ else ""))
    verdict.check("model driving cell", not model_driven,
                  "left out" if not model_driven else f"kept on {len(model_driven)} ports, {compress(model_driven)[:80]}")

    # Clock pins with their tree delays
    for clock, port in sorted(clock_ports.items()):
        pin = pins.get(port)
        types = {arc[0] for arc in pin["arcs"]} if pin else set()
        tree = {"min_clock_tree_path", "max_clock_tree_path"} <= types
        flaws = ["missing"] if not pin else [flaw for flaw, bad in (("not a clock", not pin["clock"]),
                                                                    ("no tree delays", not tree)) if bad]
        verdict.check(f"clock {port}", not flaws, ", ".join(flaws) or "clock pin with its tree delays")

    # Ports held by case analysis are constants, so they carry no arcs
    timed = [port for port in held if port not in pins or pins[port]["arcs"]]
    verdict.check("held pins", not timed,
                  (f"{len(held) - len(timed)} of {len(held)} without arcs" if held else f"none held in {source}")
                  + (f", missing or timed: {sorted(timed)}" if timed else ""))

    # Port arcs of each interface against the port's own clock, with the
    # pins of no interface in a group of their own
    crossings = []
    no_hold = hold_excluded(statements)
    rest = sorted(name for name in pins if name not in clock_of_port and name not in held
                  and not any(re.match(pattern, name) for _, pattern in INTERFACES))
    groups = [(interface, [name for name in sorted(pins) if re.match(pattern, name)
                           and name not in clock_of_port and name not in held])
              for interface, pattern in INTERFACES]
    for interface, names in groups + ([("other", rest)] if rest else []):
        missing, idle = [], []
        for name in names:
            pin = pins[name]
            clocks = own.get(name, set())
            related = {clock_ports.get(clock) for clock in clocks}
            if pin["direction"] == "input":
                kinds = ("setup_rising",) if name in no_hold else ("setup_rising", "hold_rising")
                wanted = {(kind, port) for kind in kinds for port in related}
                unused = connected.get(name, 0) == 0
            else:
                wanted = {("rising_edge", port) for port in related}
                unused = constant_output(name, connected, drivers)
            if unused and not pin["arcs"]:
                idle.append(name)
            elif not clocks or not wanted <= set(pin["arcs"]):
                missing.append(name)
            for kind, port in sorted(set(pin["arcs"]) - wanted, key=str):
                if port and port not in related and kind in ("setup_rising", "hold_rising", "rising_edge"):
                    crossings.append(f"{name} {kind} to {port}")
        verdict.check(f"{interface} arcs", bool(names) and not missing,
                      f"{len(names) - len(missing) - len(idle)} of {len(names)} pins with arcs to their own clock, "
                      f"{len(idle)} unused or constant" + (f", missing: {missing[:6]}" if missing else ""))
        if idle:
            print(f"note  {interface} pins without arcs (no load, or tied): {compress(idle)}")
    for port in sorted(no_hold):
        print(f"note  no hold arcs expected, hold excluded in {source}: {port}")
    for crossing in crossings:
        print(f"note  arc to another clock: {crossing}")

    # Exceptions that the model leaves out
    for statement in model_statements:
        words = statement.split()
        if words and words[0] in EXCEPTIONS and ("-to" in words or "-through" in words):
            print(f"note  left out of the model: {' '.join(words)}")
    return verdict.finish()


def compress(names):
    groups = {}
    for name in names:
        base, bit = base_and_bit(name)
        groups.setdefault(base, []).append(bit)
    return ", ".join(base if bits == [None] else f"{base}[{','.join(str(bit) for bit in sorted(bits))}]"
                     for base, bits in groups.items())


# ============================================================================
# Views against each other
# ============================================================================

def width(bits):
    return "1 bit" if bits == {None} else f"[{max(bits)}:{min(bits)}], {len(bits)} bits"


def check_match(args):
    verdict = Verdict()
    views = {}
    try:
        lef_ports, supplies = read_lef(args.lef, args.design)
        views["LEF"] = lef_ports
        views["netlist"] = {name: (direction, bits) for name, (direction, bits) in read_netlist(args.netlist, args.design)[0].items()}
        for path in args.lib:
            views[os.path.basename(path)] = liberty_ports(read_liberty(path, args.design))
        for path in args.sdc:
            ports, clocks, conflicts = sdc_ports(sdc_statements(path))
            verdict.check(f"{os.path.basename(path)} directions", not conflicts,
                          "each port used one way" + (f", both ways: {conflicts[:5]}" if conflicts else ""))
            views[os.path.basename(path)] = ports
    except (OSError, Unreadable) as problem:
        verdict.check("readable", False, str(problem))
        return 1

    verdict.check("LEF supplies", supplies == {"VDD": "POWER", "VSS": "GROUND"}, f"{supplies}")
    names = sorted(set().union(*views.values()))
    reference = views["LEF"]
    for view, ports in views.items():
        absent = [name for name in names if name not in ports]
        differ = []
        for name in names:
            if name in ports and name in reference and ports[name] != reference[name]:
                mine, theirs = ports[name], reference[name]
                differ.append(f"{name} {mine[0]} {width(mine[1])} against LEF {theirs[0]} {width(theirs[1])}")
            elif name in ports and name not in reference:
                differ.append(f"{name} not in the LEF")
        for name, (direction, bits) in ports.items():
            if None not in bits and len(bits) != max(bits) - min(bits) + 1:
                differ.append(f"{name} has gaps in [{max(bits)}:{min(bits)}]")
        bits = sum(len(entry[1]) for entry in ports.values())
        verdict.check(f"{view} ports", not absent and not differ,
                      f"{len(ports)} ports, {bits} bits" + (f", missing: {absent[:6]}" if absent else "")
                      + (f", differ: {differ[:6]}" if differ else ""))
    return verdict.finish()


# ============================================================================
# Manifest
# ============================================================================

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def write_manifest(args):
    rows = []
    for view in args.views:
        path = os.path.join(args.dir, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL  view {view:<22} missing or empty")
            return 1
        rows.append((view, str(os.path.getsize(path)), sha256(path)))
    with open(os.path.join(args.dir, "MANIFEST"), "w") as handle:
        handle.write(f"# Hand-off views of {args.design}, written by make handoff\n")
        handle.write(f"run     {args.run}\ncommit  {args.commit}\n")
        handle.write(f"{'view':<24}{'bytes':>12}  sha256\n")
        for view, size, digest in rows:
            handle.write(f"{view:<24}{size:>12}  {digest}\n")
    print(f"manifest: {len(rows)} views, run {args.run}, commit {args.commit}")
    return 0


def verify_manifest(args):
    verdict = Verdict()
    path = os.path.join(args.dir, "MANIFEST")
    fields = {}
    listed = {}
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        for words in lines:
            if words[0] in ("run", "commit") and len(words) == 2:
                fields[words[0]] = words[1]
            elif words == ["view", "bytes", "sha256"]:
                continue
            elif len(words) == 3 and words[1].isdigit():
                listed[words[0]] = (int(words[1]), words[2])
            else:
                raise Unreadable(f"{path}: cannot read '{' '.join(words)}'")
    except (OSError, Unreadable) as problem:
        verdict.check("readable", False, str(problem))
        return verdict.finish()

    verdict.check("run", bool(fields.get("run")), f"run {fields.get('run')}")
    try:
        head = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as problem:
        verdict.check("commit", False, f"git: {problem}")
        return verdict.finish()
    verdict.check("commit", fields.get("commit") == head, f"manifest {fields.get('commit')}, checkout {head}")
    verdict.check("clean tree", not changed, "tracked files as committed" if not changed
                  else f"changed: {' '.join(changed.split())[:120]}")
    for view in args.views:
        file = os.path.join(args.dir, view)
        size = os.path.getsize(file) if os.path.isfile(file) else 0
        if view not in listed:
            verdict.check(f"view {view}", False, "not in the manifest")
        elif size == 0:
            verdict.check(f"view {view}", False, "missing or empty")
        else:
            same = (size, sha256(file)) == listed[view]
            verdict.check(f"view {view}", same, f"{size} bytes" + ("" if same else ", differs from the manifest"))
    return verdict.finish()


def main():
    parser = argparse.ArgumentParser(description="hand-off constraints, view checks and manifest")
    parser.add_argument("--design", default="marinera")
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="hand-off constraints from the timer's resolved set")
    for name in ("source", "written", "mode", "corner", "run", "commit", "out"):
        sdc.add_argument(f"--{name}", required=True)

    model = commands.add_parser("model", help="pins and arcs of a timing model")
    for name in ("lib", "sdc", "netlist", "model-sdc"):
        model.add_argument(f"--{name}", required=True)

    match = commands.add_parser("match", help="ports of the views against each other")
    match.add_argument("--lef", required=True)
    match.add_argument("--netlist", required=True)
    match.add_argument("--lib", action="append", required=True)
    match.add_argument("--sdc", action="append", required=True)

    for name in ("write", "verify"):
        manifest = commands.add_parser(f"manifest-{name}")
        manifest.add_argument("--dir", required=True)
        manifest.add_argument("--views", nargs="+", required=True)
        if name == "write":
            manifest.add_argument("--run", required=True)
            manifest.add_argument("--commit", required=True)

    args = parser.parse_args()
    handlers = {"sdc": write_sdc, "model": check_model, "match": check_match,
                "manifest-write": write_manifest, "manifest-verify": verify_manifest}
    return handlers[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
