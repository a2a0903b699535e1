#!/usr/bin/env python3
# ============================================================================
# spare_need.py    Spare gates and registers a logic change needs, by unit
# ============================================================================

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
from spare_plan import Plan  # noqa: E402


# Registers named u_a.u_b.name belong to the unit u_a (g_channel[N].u_chreq
# counts as one unit); a register without a prefix is top level
def unit_of(register):
    name = eco_patch.base_name(register)
    parts = name.split(".")
    if len(parts) < 2:
        return "top"
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def solve(routed, new, functions, args):
    forced = set()
    refused = set()
    for round_number in range(1, args.rounds + 1):
        gates, sinks, registers, removed, connections = eco_patch.build_patch(
            routed, new, functions, args.seed, args.scan_port, forced, refused)
        failures = eco_patch.check_patch(routed, new, functions, gates, sinks, registers, args.seed + ":check")
        failing = eco_patch.exact_check(routed, new, gates, sinks, registers, args.liberty, args.work,
                                        args.scan_port)
        print(f"round {round_number}: {len(gates)} gates, {len(sinks)} sinks, {len(failing)} outputs differ")
        if not failing:
            return gates, sinks, registers, removed, failures
        sink_keys = {(name, pin) for name, pin, _ in sinks}
        for key in failing:
            if key in sink_keys:
                refused.update(eco_patch.cone_matches(new, key, connections))
            else:
                forced.add(key)
    raise SystemExit(f"the patch still differs after {args.rounds} rounds")


def gate_units(gates, sinks, registers, is_output):
    """Units of the sinks and new registers that each gate's output reaches."""
    readers = defaultdict(set)
    for name, pins in gates.items():
        for pin, connection in pins.items():
            if connection[0] == "patch" and not is_output(name, pin):
                readers[connection[1]].add(("gate", name))
    for routed_name, pin, connection in sinks:
        if connection[0] == "patch":
            readers[connection[1]].add(("unit", unit_of(routed_name)))
    for name, _, pins, _ in registers:
        for connection in pins.values():
            if connection[0] == "patch":
                readers[connection[1]].add(("unit", unit_of(name)))
    outputs = defaultdict(list)
    for name, pins in gates.items():
        for pin, connection in pins.items():
            if connection[0] == "patch" and is_output(name, pin):
                outputs[name].append(connection[1])
    units = {}

    def reach(name, trail):
        if name in units:
            return units[name]
        if name in trail:
            raise SystemExit(f"combinational loop through {name}")
        trail.add(name)
        found = set()
        for net in outputs[name]:
            for kind, what in readers.get(net, ()):
                found |= reach(what, trail) if kind == "gate" else {what}
        trail.discard(name)
        units[name] = found
        return found

    for name in gates:
        reach(name, set())
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the RTL before the change")
    parser.add_argument("--new", required=True, help="netlist of the RTL after the change")
    parser.add_argument("--old-source", default="", help="where the RTL before the change came from")
    parser.add_argument("--new-source", default="", help="where the RTL after the change came from")
    parser.add_argument("--plan", required=True, help="spare plan, for the types and their masters")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--work", required=True, help="folder for the exact check")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="marinera")
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--scan-port", action="append", default=[])
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    types = {master: kind for kind, (master, _) in Plan(args.plan).types.items()}
    directions = eco_patch.read_directions(args.lef)
    functions = eco_patch.read_functions(args.liberty)
    old = eco_patch.Netlist(args.old, directions)
    new = eco_patch.Netlist(args.new, directions)

    gates, sinks, registers, removed, failures = solve(old, new, functions, args)
    units = gate_units(gates, sinks, registers, new.output)

    # Count by unit and type
    problems = []
    counts = defaultdict(lambda: defaultdict(int))
    lines = []
    for name in sorted(gates):
        master = new.cells[name]
        kind = types.get(master)
        if kind is None:
            problems.append(f"gate {name} is a {master}, which is no spare type")
            kind = master
        reached = units[name]
        if not reached:
            problems.append(f"gate {name} reaches no sink")
        unit = next(iter(reached)) if len(reached) == 1 else "top"
        counts[unit][kind] += 1
        lines.append(f"gate      {name:<24} {master:<24} {unit:<22} {' '.join(sorted(reached))}")
    for name, cell, _, _ in registers:
        counts[unit_of(name)]["registers"] += 1
        lines.append(f"register  {name:<24} {cell:<24} {unit_of(name)}")
    if removed:
        problems.append(f"{len(removed)} registers of the old netlist are gone: {' '.join(removed[:5])}")

    kinds = [kind for kind in dict.fromkeys(types.values())] + ["registers"]
    kinds += sorted({kind for unit in counts.values() for kind in unit} - set(kinds))
    order = sorted(counts, key=lambda unit: (unit == "top", unit))
    width = max(len(unit) for unit in order + ["total"]) + 2
    columns = {kind: max(10, len(kind) + 2) for kind in kinds}
    table = ["unit".ljust(width) + "".join(f"{kind:>{columns[kind]}}" for kind in kinds) + f"{'gates':>8}"]
    for unit in order + ["total"]:
        row = counts[unit] if unit != "total" else {
            kind: sum(counts[other][kind] for other in order) for kind in kinds}
        gate_total = sum(value for kind, value in row.items() if kind != "registers")
        table.append(unit.ljust(width) + "".join(f"{row.get(kind, 0):>{columns[kind]}}" for kind in kinds)
                     + f"{gate_total:>8}")

    report = [f"old netlist    {args.old} {args.old_source}".rstrip(),
              f"new netlist    {args.new} {args.new_source}".rstrip(),
              f"plan           {args.plan}",
              f"patch          {len(gates)} gates, {len(registers)} new registers, {len(sinks)} pins rewired",
              f"check          {'FAIL' if failures else 'PASS'}  {failures} sinks differ on a second simulation",
              "exact check    PASS  ABC cec proved the patched old netlist equal to the new one", ""]
    report += table + [""] + lines
    report += [f"FAIL  {problem}" for problem in problems]
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:6] + table))
    for problem in problems:
        print(f"FAIL  {problem}")
    return 1 if failures or problems else 0


if __name__ == "__main__":
    sys.exit(main())
