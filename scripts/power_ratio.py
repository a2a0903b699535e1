#!/usr/bin/env python3
# ============================================================================
# power_ratio.py    Idle over full-load standard-cell power
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import read_netlist  # noqa: E402

LIMIT_PERCENT       = 15.0
UNANNOTATED_PERCENT = 1.0
WINDOW_SLACK_PS     = 1
BACKSLASH           = "\\"
TOKEN               = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
PORT                = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    with open(path) as handle:
        return handle.read()


# ============================================================================
# Bench windows
# ============================================================================

def read_figures(path):
    text    = read_text(path, "bench log")
    figures = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = float(fields[2])
    last = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = bool(last) and last[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
    return figures, passed


def window(arguments):
    figures, passed = read_figures(arguments.log)
    if not passed:
        fail(f"{arguments.log}: the bench run did not end in BENCH PASS")
    names = (f"{arguments.run}_from_ns", f"{arguments.run}_to_ns")
    for name in names:
        if name not in figures:
            fail(f"{arguments.log}: no FIGURE {name}")
    start, stop = (round(figures[name] * 1000) for name in names)
    if stop <= start:
        fail(f"{arguments.log}: empty window {start} to {stop} ps")
    print(start, stop)


# ============================================================================
# Activity
# ============================================================================

def parse_saif(path):
    tokens = TOKEN.findall(read_text(path, "activity file"))
    stack  = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        fail(f"{path}: not an activity file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_nets(path, scope):
    tree     = parse_saif(path)
    duration = None
    for entry in tree[1:]:
        if entry[0] == "DURATION":
            duration = int(entry[1])
        elif entry[0] == "TIMESCALE" and "".join(entry[1:]) not in ("1ps",):
            fail(f"{path}: time scale {' '.join(entry[1:])}, expected 1 ps")
    if duration is None:
        fail(f"{path}: no DURATION")

    node = tree
    for name in scope.split("/"):
        children = [entry for entry in node[1:] if isinstance(entry, list) and entry[:2] == ["INSTANCE", name]]
        if len(children) != 1:
            fail(f"{path}: no instance {name} on the scope {scope}")
        node = children[0]

    nets = {}
    for group in node[2:]:
        if not isinstance(group, list) or group[0] != "NET":
            continue
        for net in group[1:]:
            states = {item[0]: int(item[1]) for item in net[1:]}
            if not {"T0", "T1", "TC"} <= set(states):
                fail(f"{path}: net {net[0]} without T0, T1 or TC")
            nets[unescape(net[0])] = states
    if not nets:
        fail(f"{path}: no net under {scope}")
    return duration, nets


def read_ports(path):
    ports = []
    for _, msb, lsb, name in PORT.findall(read_text(path, "netlist")):
        if msb:
            step = 1 if int(lsb) >= int(msb) else -1
            ports += [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]
        else:
            ports.append(name)
    if not ports:
        fail(f"{path}: no port")
    return ports


def bit_connections(connections):
    # Macro buses are joined with a concatenation, most significant bit first
    for pin, net in connections.items():
        if not net:
            continue
        if net.startswith("{"):
            bits = [bit.strip() for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(bits):
                yield f"{pin}[{len(bits) - 1 - index}]", bit
        else:
            yield pin, net


def activity(arguments):
    start, stop = (int(value) for value in read_text(arguments.window, "window file").split())
    span_from, nets_from = saif_nets(arguments.from_saif, arguments.scope)
    span_to,   nets_to   = saif_nets(arguments.to_saif, arguments.scope)
    span = span_from - span_to
    if abs(span - (stop - start)) > WINDOW_SLACK_PS:
        fail(f"activity covers {span} ps, the window {stop - start} ps")
    if set(nets_from) != set(nets_to):
        fail("the two activity files list different nets")

    # Activity inside the window: counts from its start less counts from
    # its end, both taken to the end of the same run
    window_nets = {}
    for name, states in nets_from.items():
        later = nets_to[name]
        window_nets[name] = {state: states.get(state, 0) - later.get(state, 0) for state in ("T0", "T1", "TX", "TC")}
        if min(window_nets[name].values()) < 0:
            fail(f"net {name}: negative count in the window; the runs differ")

    cells, _ = read_netlist(arguments.netlist)
    pins      = 0
    missing   = 0
    constants = 0
    lines     = []
    for name, (_, connections) in sorted(cells.items()):
        entries = []
        for pin, net in sorted(bit_connections(connections)):
            pins += 1
            if "'" in net:
                constants += 1
                continue
            states = window_nets.get(unescape(net))
            if states is None:
                missing += 1
                continue
            entries.append(f"({pin} (T0 {states['T0']}) (T1 {states['T1']}) (TX {states['TX']}) (TC {states['TC']}))")
        if entries:
            lines.append(f"(INSTANCE {name.lstrip(BACKSLASH)}\n(NET\n" + "\n".join(entries) + "\n)\n)")

    ports = []
    for name in read_ports(arguments.netlist):
        states = window_nets.get(name)
        if states is None:
            fail(f"port {name} has no activity")
        ports.append(f"({name} (T0 {states['T0']}) (T1 {states['T1']}) (TX {states['TX']}) (TC {states['TC']}))")
    unknown_nets = sum(1 for states in window_nets.values() if states["TX"] * 2 > span)

    scope = arguments.scope.split("/")
    with open(arguments.out, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
                     '(PROGRAM_NAME "scripts/power_ratio.py")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n'
                     f"(DURATION {span})\n")
        handle.write("".join(f"(INSTANCE {name}\n" for name in scope))
        handle.write("(NET\n" + "\n".join(ports) + "\n)\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(")\n" * len(scope) + ")\n")

    summary = {"window_ps": [start, stop], "pins": pins, "pins_without_net_activity": missing,
               "pins_on_constants": constants, "nets": len(window_nets), "nets_unknown_half_window": unknown_nets}
    with open(arguments.out + ".json", "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"activity: window {start} to {stop} ps, {len(window_nets)} nets, {pins} cell pins, "
          f"{missing} without activity, {constants} on constants, {unknown_nets} nets unknown for over half the window")
    if missing * 100.0 > UNANNOTATED_PERCENT * pins:
        fail(f"{missing} of {pins} cell pins have no simulated activity, more than {UNANNOTATED_PERCENT}%")


# ============================================================================
# Verdict
# ============================================================================

def read_power(path):
    text  = read_text(path, "power report")
    found = re.search(r"^POWER_TABLE_BEGIN$(.*?)^POWER_TABLE_END$", text, re.M | re.S)
    if not found:
        fail(f"{path}: no power table")
    groups = {}
    for line in found.group(1).splitlines():
        row = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if row:
            try:
                values = [float(value) for value in row.groups()[1:]]
            except ValueError:
                fail(f"{path}: unparsed line '{line}'")
            groups[row.group(1)] = dict(zip(("internal", "switching", "leakage", "total"), values))
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups:
            fail(f"{path}: no {group} row")
    annotation = re.search(r"^ANNOTATION pins (\d+) unannotated (\d+)$", text, re.M)
    if not annotation:
        fail(f"{path}: no annotation line")
    return groups, int(annotation.group(1)), int(annotation.group(2))


def judge(arguments):
    rows = {}
    for run, path in (("idle", arguments.idle), ("workload", arguments.workload)):
        groups, pins, unannotated = read_power(path)
        if pins == 0:
            fail(f"{run}: no pin counted")
        share = 100.0 * unannotated / pins
        if share > UNANNOTATED_PERCENT:
            fail(f"{run}: {unannotated} of {pins} pins ({share:.2f}%) have no activity from the simulation, "
                 f"above {UNANNOTATED_PERCENT}%")
        summary_path = path.rsplit(".", 1)[0] + ".saif.json"
        summary = json.loads(read_text(summary_path, "activity summary"))
        rows[run] = {"cells_mw": (groups["Total"]["total"] - groups["Macro"]["total"]) * 1e3,
                     "leakage_mw": (groups["Total"]["leakage"] - groups["Macro"]["leakage"]) * 1e3,
                     "clock_mw": groups["Clock"]["total"] * 1e3,
                     "macro_mw": groups["Macro"]["total"] * 1e3,
                     "window_ns": [value / 1000 for value in summary["window_ps"]],
                     "unknown_nets": summary["nets_unknown_half_window"],
                     "unannotated_percent": share}

    if rows["workload"]["cells_mw"] <= 0:
        fail("full-load standard-cell power is not positive")
    ratio = 100.0 * rows["idle"]["cells_mw"] / rows["workload"]["cells_mw"]

    print("Method: the gate netlist runs the bench's idle and workload runs at zero delay. Each cell pin")
    print("takes the toggle count and high time of its net inside the window that the run prints, and the")
    print("timer gives power at SS with these activities. Macro power is left out of both figures.")
    print()
    print(f"{'run':<10} {'window ns':>17} {'cells mW':>9} {'leakage mW':>11} {'clock mW':>9} {'macros mW':>10} "
          f"{'unknown nets':>13} {'unannotated':>12}")
    for run, row in rows.items():
        window_text = f"{row['window_ns'][0]:.1f}-{row['window_ns'][1]:.1f}"
        print(f"{run:<10} {window_text:>17} {row['cells_mw']:>9.3f} {row['leakage_mw']:>11.3f} {row['clock_mw']:>9.3f} "
              f"{row['macro_mw']:>10.3f} {row['unknown_nets']:>13} {row['unannotated_percent']:>11.2f}%")
    print()
    print("Limits: zero-delay simulation counts no glitches. A net driven straight from a port has no")
    print("driving cell, so its wire and pin load switching is not counted; before the clock tree this")
    print("leaves out the free-running clock nets. Nets unknown for more than half the window (unreset")
    print("data never written) count as quiet. Leakage is taken at the simulated states.")
    for note in arguments.note or []:
        print(f"Layout: {note}")
    print()
    verdict = "PASS" if ratio <= LIMIT_PERCENT else "FAIL"
    print(f"{verdict}  idle {rows['idle']['cells_mw']:.3f} mW over full load {rows['workload']['cells_mw']:.3f} mW "
          f"is {ratio:.2f}%, limit {LIMIT_PERCENT:.0f}%")
    with open(arguments.out, "w") as handle:
        json.dump({"ratio_percent": ratio, "limit_percent": LIMIT_PERCENT, "runs": rows}, handle, indent=1)
    if verdict != "PASS":
        sys.exit(1)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser   = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("window")
    windows.add_argument("--log", required=True)
    windows.add_argument("--run", required=True, choices=["idle", "workload"])

    activities = commands.add_parser("activity")
    activities.add_argument("--window", required=True)
    activities.add_argument("--from-saif", required=True)
    activities.add_argument("--to-saif", required=True)
    activities.add_argument("--netlist", required=True)
    activities.add_argument("--scope", default="marinera_tb/dut")
    activities.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--idle", required=True)
    verdict.add_argument("--workload", required=True)
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--note", action="append")

    arguments = parser.parse_args()
    {"window": window, "activity": activity, "judge": judge}[arguments.command](arguments)


if __name__ == "__main__":
    main()
