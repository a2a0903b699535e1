#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed layout against floorplan and scan targets
# ============================================================================

import argparse
import json
import re
import sys
import tomllib

UTILIZATION_MIN = 53.0
UTILIZATION_MAX = 54.0
ASPECT_TARGET = 1.3
ASPECT_TOLERANCE = 0.01
LANES = 4
SCAN_CHAINS = 16
CORE_CHAINS = 11
SPARE_PREFIX = "spare_"
SIGNAL_TOP = 7
SUPPLY_LAYERS = {"M8", "M9"}


class Unreadable(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*)$")
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = pattern.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
            settings[match.group(1)] = match.group(3).strip()
    return settings


def setting(settings, name, kind=float):
    if name not in settings:
        raise Unreadable(f"settings lack {name}")
    try:
        return kind(settings[name])
    except ValueError:
        raise Unreadable(f"setting {name} = '{settings[name]}' is not a {kind.__name__}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise Unreadable("no macro sizes in the LEF files")
    return sizes


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    layout = {"rows": [], "components": {}, "pins": {}, "directions": {}, "nets": {}, "special_layers": {},
              "straps": {}}
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = [int(value) / scale for value in die.groups()]

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, orient, count, rows, step_x, step_y = match.groups()
        layout["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step_x) / scale))
    if not layout["rows"]:
        raise Unreadable(f"{path}: no rows")

    def section(name):
        found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise Unreadable(f"{path}: no {name} section")
        statements = [part.strip() for part in found.group(2).split(";") if part.strip()]
        if len(statements) != int(found.group(1)):
            raise Unreadable(f"{path}: {name} holds {len(statements)} entries, not {found.group(1)}")
        return statements

    for statement in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise Unreadable(f"{path}: cannot read component '{statement[:80]}'")
        name, master = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            x, y, orient = place.groups()
            layout["components"][plain(name)] = (master, int(x) / scale, int(y) / scale, orient)
        else:
            layout["components"][plain(name)] = (master, None, None, None)

    for statement in section("PINS"):
        name = re.match(r"- (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if not name:
            raise Unreadable(f"{path}: cannot read pin '{statement[:80]}'")
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layout["directions"][plain(name.group(1))] = direction.group(1) if direction else None
        layout["pins"][plain(name.group(1))] = (
            layer.group(1) if layer else None,
            int(place.group(1)) / scale if place else None,
            int(place.group(2)) / scale if place else None,
        )

    for statement in section("SPECIALNETS"):
        name = re.match(r"- (\S+)", statement).group(1)
        layout["special_layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        layout["straps"][name] = [
            (layer, int(width) / scale, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale)
            for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]

    for statement in section("NETS"):
        name = re.match(r"- (\S+)", statement)
        if not name:
            raise Unreadable(f"{path}: cannot read net '{statement[:80]}'")
        pins = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        layout["nets"][plain(name.group(1))] = (pins, layers)
    return layout


def read_chains(path):
    chains = []
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    if not lines or not lines[0].startswith("chain"):
        raise Unreadable(f"{path}: no chain table")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise Unreadable(f"{path}: cannot read '{line.strip()}'")
        chains.append({"chain": int(words[0]), "clock": words[1], "flops": int(words[2]),
                       "first": plain(words[3]), "last": plain(words[4])})
    return chains


# ============================================================================
# Checks
# ============================================================================

class Findings:
    def __init__(self, pending):
        self.pending = pending
        self.failures = []
        self.waived = []
        self.passed = set()
        self.figures = {}

    def check(self, name, passed, detail):
        if passed:
            self.passed.add(name)
            print(f"pass     {name:<20} {detail}")
        elif name in self.pending:
            self.waived.append(f"{name}: {detail}")
            print(f"PENDING  {name:<20} {detail} ({self.pending[name]})")
        else:
            self.failures.append(f"{name}: {detail}")
            print(f"FAIL     {name:<20} {detail}")


# Rows of the pending list under check_floorplan/NAME, one for each check
# whose miss is known and written down
def read_pending(path):
    pending = {}
    if path is None:
        return pending
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0].startswith("check_floorplan/"):
                pending[words[0].split("/", 1)[1]] = words[1].strip() if len(words) > 1 else ""
    return pending


def check_outline(layout, settings, sizes, findings):
    margin = setting(settings, "CORE_MARGIN")
    width = setting(settings, "CORE_WIDTH")
    height = setting(settings, "CORE_HEIGHT")
    x0, y0, x1, y1 = layout["die"]
    die_ok = abs((x1 - x0) - (width + 2 * margin)) < 0.01 and abs((y1 - y0) - (height + 2 * margin)) < 0.01
    findings.check("outline", die_ok, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, core {width} x {height} um")

    aspect = width / height
    findings.figures["aspect"] = round(aspect, 3)
    findings.check("aspect", abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE and width > height,
                   f"{aspect:.3f}, long edge {'south' if width > height else 'west'}")

    cell_area = 0.0
    macro_area = 0.0
    for name, (master, x, y, orient) in layout["components"].items():
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        if master.startswith(("FILLER", "DECAP")):
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fake"):
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    findings.figures["utilization_pct"] = round(utilization, 2)
    findings.figures["cell_area_um2"] = round(cell_area, 1)
    findings.figures["macro_area_um2"] = round(macro_area, 1)
    findings.check("utilization", UTILIZATION_MIN <= utilization <= UTILIZATION_MAX,
                   f"{utilization:.1f}% of the core (cells {cell_area:.0f}, macros {macro_area:.0f} um2), "
                   f"{UTILIZATION_MIN}% to {UTILIZATION_MAX}%")


def macro_box(entry, sizes):
    master, x, y, orient = entry
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


def check_macros(layout, settings, sizes, findings):
    halo = setting(settings, "MACRO_HALO")
    core_x0 = setting(settings, "CORE_MARGIN")
    core_y0 = core_x0
    width = setting(settings, "CORE_WIDTH")
    south = setting(settings, "SOUTH_BAND")
    slice_width = width / LANES

    macros = {name: entry for name, entry in layout["components"].items() if entry[0].startswith("fake")}
    banks = {}
    lanes = {}
    for name, entry in macros.items():
        if entry[1] is None:
            findings.check("macro placed", False, f"{name} is not placed")
            return
        bank = re.match(r"g_bank\[(\d+)\]", name)
        lane = re.match(r"g_channel\[(\d+)\]", name)
        if entry[0] == "fakeram_256x128" and bank:
            banks.setdefault(int(bank.group(1)), []).append((name, entry))
        elif entry[0] == "fakeregfile_64x64" and lane:
            lanes[int(lane.group(1))] = (name, entry)
        else:
            findings.check("macro known", False, f"{name} ({entry[0]}) belongs to no bank or lane")
    findings.check("macro count", len(banks) == 4 and all(len(pair) == 2 for pair in banks.values())
                   and sorted(lanes) == list(range(LANES)),
                   f"{sum(len(pair) for pair in banks.values())} bank SRAMs in {len(banks)} banks, {len(lanes)} lane buffers")

    # Bank pairs: one row, left mirrored and right upright, pins facing
    rows = {entry[2] for pair in banks.values() for name, entry in pair}
    findings.check("bank row", len(rows) == 1, f"bank SRAMs at y {sorted(rows)}")
    previous_x = None
    for bank in sorted(banks):
        pair = sorted(banks[bank], key=lambda item: item[1][1])
        if len(pair) != 2:
            continue
        (left, left_entry), (right, right_entry) = pair
        facing = left_entry[3] == "FN" and right_entry[3] == "N"
        findings.check(f"bank {bank} orientation", facing,
                       f"{left} {left_entry[3]}, {right} {right_entry[3]} (want FN then N)")
        in_order = previous_x is None or left_entry[1] > previous_x
        findings.check(f"bank {bank} order", in_order, f"pair at x {left_entry[1]:.2f}")
        previous_x = right_entry[1]

    for lane, (name, entry) in sorted(lanes.items()):
        x0, y0, x1, y1 = macro_box(entry, sizes)
        slice_x0 = core_x0 + lane * slice_width
        inside = slice_x0 <= x0 and x1 <= slice_x0 + slice_width and y1 <= core_y0 + south
        findings.check(f"lane {lane} buffer", inside and entry[3] == "N",
                       f"{name} {entry[3]} at ({x0:.2f}, {y0:.2f}), slice {slice_x0:.2f} to {slice_x0 + slice_width:.2f}")

    # Keep-outs: no row and no cell within the halo of any macro
    boxes = [macro_box(entry, sizes) for entry in macros.values()]
    for x0, y0, x1, y1 in boxes:
        for other in boxes:
            if other != (x0, y0, x1, y1) and other[0] < x1 and x0 < other[2] and other[1] < y1 and y0 < other[3]:
                findings.check("macro overlap", False, f"macros at ({x0:.2f}, {y0:.2f}) and ({other[0]:.2f}, {other[1]:.2f}) overlap")
    intruders = 0
    for row_x, row_y, row_width in layout["rows"]:
        for x0, y0, x1, y1 in boxes:
            if row_x < x1 + halo and x0 - halo < row_x + row_width and y0 - halo < row_y + 0.27 and row_y < y1 + halo:
                intruders += 1
    findings.check("row keep-out", intruders == 0, f"{intruders} rows inside a {halo} um halo")
    intruders = 0
    for name, (master, x, y, orient) in layout["components"].items():
        if master.startswith("fake") or x is None:
            continue
        w, h = sizes[master]
        for x0, y0, x1, y1 in boxes:
            if x < x1 + halo and x0 - halo < x + w and y < y1 + halo and y0 - halo < y + h:
                intruders += 1
    findings.check("cell keep-out", intruders == 0, f"{intruders} cells inside a {halo} um halo")


def check_pins(layout, settings, findings):
    margin = setting(settings, "CORE_MARGIN")
    width = setting(settings, "CORE_WIDTH")
    x0, y0, x1, y1 = layout["die"]
    slice_width = width / LANES

    def side(pin):
        layer, x, y = layout["pins"][pin]
        if x is None:
            return None
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)

    wanted = []
    for name in layout["pins"]:
        if name in ("VDD", "VSS"):
            continue
        if re.match(r"(rx_|creq)", name):
            wanted.append((name, "south"))
        elif re.match(r"(xreq|xrsp)_", name):
            wanted.append((name, "north"))
        elif re.match(r"(h\w+|core_clk|core_rst_n|scan_\w+)(\[\d+\])?$", name):
            wanted.append((name, "west"))
        else:
            wanted.append((name, "unknown"))
    wrong = [f"{name} on {side(name)}, want {edge}" for name, edge in wanted if side(name) != edge]
    findings.check("pin sides", not wrong, f"{len(wanted)} pins, {len(wrong)} misplaced" + (f": {wrong[:5]}" if wrong else ""))

    layers = {layout["pins"][name][0] for name, edge in wanted}
    high = sorted(str(layer) for layer in layers if layer is None or int(layer[1:]) > SIGNAL_TOP)
    findings.check("pin layers", not high, f"signal pins on {sorted(str(layer) for layer in layers)}")

    centres = []
    for lane in range(LANES):
        lane_pins = [name for name in layout["pins"] if re.match(rf"(rx_\w+{lane}|creq{lane}_\w+)(\[\d+\])?$", name)]
        if len(lane_pins) != 74 + 49:
            findings.check(f"lane {lane} pins", False, f"{len(lane_pins)} pins, want 123")
            continue
        xs = [layout["pins"][name][1] for name in lane_pins]
        slice_x0 = margin + lane * slice_width
        inside = all(x is not None and slice_x0 <= x <= slice_x0 + slice_width for x in xs)
        findings.check(f"lane {lane} slice", inside, f"pins from x {min(xs):.2f} to {max(xs):.2f}, "
                       f"slice {slice_x0:.2f} to {slice_x0 + slice_width:.2f}")
        rx = sorted((layout["pins"][name][1], name) for name in lane_pins if name.startswith("rx_"))
        rank = [name for x, name in rx].index(f"rx_clk{lane}")
        middle = abs(rank - (len(rx) - 1) / 2) <= 1
        findings.check(f"lane {lane} clock pin", middle, f"rx_clk{lane} is pin {rank + 1} of {len(rx)} rx pins")
        centres.append(sum(xs) / len(xs))
    findings.check("lane order", centres == sorted(centres) and len(centres) == LANES,
                   "lane pin centres at " + ", ".join(f"{x:.1f}" for x in centres))


def check_layers(layout, settings, findings):
    for name in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        match = re.fullmatch(r"M(\d)-M(\d)", settings.get(name, ""))
        if not match:
            raise Unreadable(f"setting {name} = '{settings.get(name)}' is no layer range")
        findings.check(name.lower(), 1 <= int(match.group(1)) <= int(match.group(2)) <= SIGNAL_TOP,
                       f"{settings[name]}, signals end at M{SIGNAL_TOP}")
    supplies = set(layout["special_layers"])
    findings.check("supply nets", supplies == {"VDD", "VSS"}, f"special nets {sorted(supplies)}")
    for net in ("VDD", "VSS"):
        layers = layout["special_layers"].get(net, set())
        findings.check(f"{net} mesh", SUPPLY_LAYERS <= layers, f"{net} on {sorted(layers)}")
        pin = layout["pins"].get(net)
        findings.check(f"{net} pins", pin is not None and pin[0] == "M9", f"{net} pin on {pin[0] if pin else 'nothing'}")
    high = [name for name, (pins, layers) in layout["nets"].items()
            if any(int(layer[1:]) > SIGNAL_TOP for layer in layers)]
    findings.check("signal routing", not high, f"{len(high)} signal nets above M{SIGNAL_TOP}")


# Each feed point of sign-off's power sources lies on a strap of its own
# net and layer, so that a changed outline cannot leave points off the die
def check_feed_points(layout, sources_path, findings):
    with open(sources_path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        raise Unreadable(f"{sources_path}: no [power] sources")
    for net, points in sorted(sources.items()):
        straps = layout["straps"].get(net, [])
        off = []
        for layer, x, y in points:
            on = any(strap_layer == layer and min(x0, x1) - width / 2 <= x <= max(x0, x1) + width / 2
                     and min(y0, y1) - width / 2 <= y <= max(y0, y1) + width / 2
                     for strap_layer, width, x0, y0, x1, y1 in straps)
            if not on:
                off.append(f"({x}, {y})")
        findings.check(f"{net} feed points", bool(points) and not off,
                       f"{len(points) - len(off)} of {len(points)} on {net} straps"
                       + (f", off: {', '.join(off[:5])}" if off else ""))


def check_scan(layout, chains, findings):
    findings.figures["scan_chains"] = len(chains)
    findings.check("chain count", len(chains) == SCAN_CHAINS and [c["chain"] for c in chains] == list(range(SCAN_CHAINS)),
                   f"{len(chains)} chains")
    clocks = [chain["clock"] for chain in chains]
    expected = ["core_clk"] * CORE_CHAINS + [f"rx_clk{lane}" for lane in range(LANES)] + ["hclk"]
    findings.check("chain clocks", clocks == expected, ", ".join(f"{clocks.count(c)} {c}" for c in dict.fromkeys(clocks)))

    # Spare registers stay out of the chains until a metal-only change uses
    # them; the spare check holds their inputs tied and outputs open. A
    # used spare register, whose clock is no tie net, is a scan flop.
    clock_net = {}
    for net, (pins, layers) in layout["nets"].items():
        for inst, pin in pins:
            if pin == "CLK" and inst.startswith(SPARE_PREFIX):
                clock_net[inst] = net
    scan_flops = {name for name, entry in layout["components"].items()
                  if entry[0].startswith("SDFH")
                  and not (name.startswith(SPARE_PREFIX)
                           and clock_net.get(name, SPARE_PREFIX + "tie").startswith(SPARE_PREFIX + "tie"))}
    plain_flops = [name for name, entry in layout["components"].items() if entry[0].startswith("DFF")]
    listed = sum(chain["flops"] for chain in chains)
    findings.figures["scan_flops"] = len(scan_flops)
    findings.check("chain flops", listed == len(scan_flops) and all(chain["flops"] > 0 for chain in chains),
                   f"{listed} flops in chains, {len(scan_flops)} scan flops placed")
    unscanned = [name for name in plain_flops if not re.search(r"\.sync_(meta|out)(\[\d+\])?\$", name)]
    findings.check("plain flops", not unscanned, f"{len(plain_flops)} synchronizer flops left plain"
                   + (f", others: {unscanned[:3]}" if unscanned else ""))

    # Each chain enters at its scan_in pin and leaves through its scan_out pin
    pin_nets = {}
    for net, (pins, layers) in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                pin_nets[pin] = pins
    net_of = {}
    for net, (pins, layers) in layout["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = pins

    # Port buffers, repair's inverter pairs and hold delay cells may stand
    # between a scan pin and its chain
    def reached(pins, depth=8):
        found = set(pins)
        for inst, pin in pins:
            master = layout["components"].get(inst, ("",))[0]
            if depth and pin == "A" and master.startswith(("BUF", "INV", "HB")):
                found |= reached(net_of.get((inst, "Y"), []), depth - 1)
        return found

    for chain in chains:
        number = chain["chain"]
        entry = reached(pin_nets.get(plain(f"scan_in[{number}]"), []))
        findings.check(f"chain {number} input", (chain["first"], "SI") in entry,
                       f"scan_in[{number}] reaches {chain['first']}")
        leaves = pin_nets.get(plain(f"scan_out[{number}]"), [])
        findings.check(f"chain {number} output", len(leaves) >= 2, f"scan_out[{number}] net has {len(leaves)} pins")
    open_inputs = set(scan_flops)
    for net, (pins, layers) in layout["nets"].items():
        for inst, pin in pins:
            if pin == "SI" and inst in open_inputs:
                open_inputs.discard(inst)
    findings.check("scan inputs", not open_inputs, f"{len(open_inputs)} scan flops with an open SI")

    try:
        check_leaf_order(layout, chains, findings)
    except (Unreadable, KeyError, IndexError) as problem:
        findings.check("chain order", False, f"{type(problem).__name__}: {problem}")

    logic_cells = [entry[0] for entry in layout["components"].values() if not entry[0].startswith(("TAP", "fake", "FILLER", "DECAP"))]
    plain_count = len(logic_cells)
    slvt = sum(1 for master in logic_cells if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / plain_count if plain_count else 0.0
    findings.figures["slvt_pct"] = round(share, 2)
    findings.check("SLVT share", share <= 25.0, f"{share:.1f}% of {plain_count} cells, at most 25%")


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK"}


def net_tables(layout):
    driver = {}
    loads = {}
    net_of = {}
    for net, (pins, layers) in layout["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if (inst == "PIN" and layout["directions"].get(pin) == "INPUT") or (inst != "PIN" and pin in OUTPUT_PINS):
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return driver, loads, net_of


# The cells above a flop's clock pin, nearest first, and the clock port
def clock_path(layout, driver, net_of, flop):
    path = []
    net = net_of.get((flop, "CLK"))
    for depth in range(48):
        if net not in driver:
            raise Unreadable(f"clock net {net} of {flop} has no driver")
        inst, pin = driver[net]
        if inst == "PIN":
            return pin, path
        path.append(inst)
        master = layout["components"][inst][0]
        net = net_of.get((inst, "CLK" if master.startswith("ICG") else "A"))
    raise Unreadable(f"clock tree above {flop} deeper than 48 levels")


# The scan flops of a chain in order, from its scan input through the SI
# pins, past any buffers and inverters between them
def trace_chain(layout, driver, loads, net_of, number):
    def next_inputs(net, depth=12):
        found = []
        for inst, pin in loads.get(net, []):
            master = layout["components"].get(inst, ("",))[0]
            if pin == "SI":
                found.append(inst)
            elif pin == "A" and master.startswith(("BUF", "INV", "HB")) and depth:
                found += next_inputs(net_of.get((inst, "Y")), depth - 1)
        return found

    flops = []
    seen = set()
    net = net_of.get(("PIN", f"scan_in[{number}]"))
    while True:
        following = next_inputs(net)
        if not following:
            return flops
        if len(following) > 1 or following[0] in seen:
            raise Unreadable(f"chain {number} forks or loops after {len(flops)} flops")
        flops.append(following[0])
        seen.add(following[0])
        net = net_of.get((following[0], "QN"))


def check_leaf_order(layout, chains, findings):
    driver, loads, net_of = net_tables(layout)
    paths = {}
    for chain in chains:
        try:
            flops = trace_chain(layout, driver, loads, net_of, chain["chain"])
        except Unreadable as problem:
            findings.check(f"chain {chain['chain']} trace", False, str(problem))
            return
        findings.check(f"chain {chain['chain']} trace", len(flops) == chain["flops"],
                       f"{len(flops)} flops traced, {chain['flops']} listed")
        chain["order"] = flops
        for flop in flops:
            paths[flop] = clock_path(layout, driver, net_of, flop)

    # Every clock cell's flops stand together in a chain: those of one
    # leaf, and those below each cell above it
    between_leaves = 0
    for chain in chains:
        order = chain.get("order", [])
        leaves = [paths[flop][1][0] for flop in order]
        leaf_hops = sum(1 for a, b in zip(leaves, leaves[1:]) if a != b)
        between_leaves += leaf_hops
        number = chain["chain"]
        findings.check(f"chain {number} leaves", leaf_hops == len(set(leaves)) - 1,
                       f"{leaf_hops} hops between {len(set(leaves))} leaves, at most {len(set(leaves)) - 1}")
        places = {}
        for index, flop in enumerate(order):
            for cell in paths[flop][1][1:]:
                places.setdefault(cell, []).append(index)
        apart = sorted(cell for cell, indices in places.items() if indices[-1] - indices[0] + 1 != len(indices))
        findings.check(f"chain {number} subtrees", not apart,
                       f"{len(apart)} of {len(places)} clock cells above the leaves with their flops apart"
                       + (f", first {apart[0]}" if apart else ""))
    findings.figures["scan_hops_between_leaves"] = between_leaves


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="placed layout against floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="chain table written by the scan stitch or scan order stage")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", help="pending list whose check_floorplan rows are known misses")
    parser.add_argument("--sources", help="sign-off configuration whose [power] sources must lie on the straps")
    args = parser.parse_args()

    try:
        findings = Findings(read_pending(args.pending))
    except OSError as problem:
        print(f"FAIL     readable             {problem}")
        return 1
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        layout = read_def(args.def_file)
        chains = read_chains(args.chains)
        check_outline(layout, settings, sizes, findings)
        check_macros(layout, settings, sizes, findings)
        check_pins(layout, settings, findings)
        check_layers(layout, settings, findings)
        if args.sources:
            check_feed_points(layout, args.sources, findings)
        check_scan(layout, chains, findings)
    except (OSError, Unreadable, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as problem:
        findings.check("readable", False, f"{type(problem).__name__}: {problem}")

    # A pending row under which nothing fails is stale
    for name in findings.pending:
        if name in findings.passed:
            findings.check(f"pending {name}", False, "passes now, so its pending row must go")

    with open(args.report, "w") as handle:
        json.dump({"def": args.def_file, "passed": not findings.failures, "failures": findings.failures,
                   "pending": findings.waived, "figures": findings.figures}, handle, indent=2)
    print(f"{len(findings.passed)} passed, {len(findings.failures)} failed, {len(findings.waived)} pending")
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())
