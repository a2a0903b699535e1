#!/usr/bin/env python3
# ============================================================================
# check_spares.py    Spare cells of the layout against the spare plan
# ============================================================================

import argparse
import re
import sys

PREFIX = "spare_"
TIE_NET_SUFFIX = "_net"
BANK_MASTER = "fakeram_256x128"
BANKS = 8
LANES = 4
REGIONS = ["lane0", "lane1", "lane2", "lane3", "channel0", "channel1", "channel2", "channel3",
           "north_west", "north_middle", "north_east"]
TIE_CLASSES = {0: "TIELOW", 1: "TIEHIGH"}
SHOWN = 6


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def listed(items, separator="; "):
    items = list(items)
    text = separator.join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


# ============================================================================
# Cell library
# ============================================================================

def read_lefs(paths):
    cells = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if macro is None and site is None:
                    if key == "MACRO" and len(words) == 2:
                        macro = words[1]
                        cells[macro] = {"size": None, "class": "", "pins": {}}
                    elif key == "SITE" and len(words) == 2:
                        site = words[1]
                    continue
                if site is not None:
                    if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words == ["END", site]:
                        site = None
                    continue
                cell = cells[macro]
                if pin is not None:
                    if key == "DIRECTION" and len(words) >= 2:
                        cell["pins"][pin]["direction"] = words[1]
                    elif key == "USE" and len(words) >= 2:
                        cell["pins"][pin]["use"] = words[1]
                    elif words == ["END", pin]:
                        pin = None
                    continue
                if key == "CLASS":
                    cell["class"] = " ".join(words[1:])
                elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and len(words) == 2:
                    pin = words[1]
                    cell["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words == ["END", macro]:
                    macro = None
        if macro is not None or pin is not None:
            raise Unreadable(f"{path}: ends inside macro {macro}")
    if not cells:
        raise Unreadable("no macro in the LEF files")
    return cells, sites


def signal_pins(cells, master, direction):
    if master not in cells:
        raise Unreadable(f"no LEF macro {master}")
    pins = cells[master]["pins"]
    unknown = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["direction"] is None]
    if unknown:
        raise Unreadable(f"LEF macro {master} gives no direction for {', '.join(unknown)}")
    return sorted(name for name, pin in pins.items()
                  if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == direction)


# ============================================================================
# Plan
# ============================================================================

def read_plan(path, cells):
    plan = {"ties": {}, "types": {}, "mixes": {}, "regions": {}, "reach": None}
    lines = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#", 1)[0].split()
            if words:
                lines.append((number, words))

    def bad(number, words, why):
        raise Unreadable(f"{path}:{number}: {why}: '{' '.join(words)}'")

    for number, words in lines:
        key = words[0]
        if key == "tie":
            if len(words) != 3 or words[1] not in ("0", "1"):
                bad(number, words, "want 'tie LEVEL MASTER' with LEVEL 0 or 1")
            level = int(words[1])
            if level in plan["ties"]:
                bad(number, words, "second tie cell for one level")
            plan["ties"][level] = words[2]
        elif key == "type":
            if len(words) < 4 or not re.fullmatch(r"[A-Za-z0-9]\w*", words[1]):
                bad(number, words, "want 'type NAME MASTER PIN=LEVEL ...'")
            pins = {}
            for field in words[3:]:
                match = re.fullmatch(r"(\w+)=([01])", field)
                if not match or match.group(1) in pins:
                    bad(number, words, f"cannot read pin '{field}'")
                pins[match.group(1)] = int(match.group(2))
            if words[1] in plan["types"]:
                bad(number, words, "type named twice")
            plan["types"][words[1]] = {"master": words[2], "pins": pins, "line": number}
        elif key == "mix":
            if len(words) < 3:
                bad(number, words, "want 'mix NAME TYPE=COUNT ...'")
            counts = {}
            for field in words[2:]:
                match = re.fullmatch(r"(\w+)=(\d+)", field)
                if not match or match.group(1) in counts:
                    bad(number, words, f"cannot read count '{field}'")
                counts[match.group(1)] = int(match.group(2))
            if words[1] in plan["mixes"]:
                bad(number, words, "mix named twice")
            plan["mixes"][words[1]] = {"counts": counts, "line": number}
        elif key == "region":
            if len(words) != 4 or not words[3].isdigit():
                bad(number, words, "want 'region NAME MIX CLUSTERS'")
            if words[1] not in REGIONS:
                bad(number, words, f"no region {words[1]} in the floorplan")
            if words[1] in plan["regions"]:
                bad(number, words, "region named twice")
            plan["regions"][words[1]] = {"mix": words[2], "clusters": int(words[3]), "line": number}
        elif key == "reach":
            try:
                reach = float(words[1]) if len(words) == 2 else -1.0
            except ValueError:
                reach = -1.0
            if reach <= 0 or plan["reach"] is not None:
                bad(number, words, "want one 'reach UM' with UM above zero")
            plan["reach"] = reach
        else:
            bad(number, words, "unknown line")

    # References and pins against the library
    for level, master in plan["ties"].items():
        if master not in cells:
            raise Unreadable(f"{path}: tie {level} master {master} is in no LEF")
        if TIE_CLASSES[level] not in cells[master]["class"]:
            raise Unreadable(f"{path}: tie {level} master {master} is of class '{cells[master]['class']}'")
        if len(signal_pins(cells, master, "OUTPUT")) != 1:
            raise Unreadable(f"{path}: tie {level} master {master} has no single output")
    for name, spec in plan["types"].items():
        where = f"{path}:{spec['line']}: type {name}"
        if spec["master"] not in cells:
            raise Unreadable(f"{where}: master {spec['master']} is in no LEF")
        inputs = signal_pins(cells, spec["master"], "INPUT")
        if sorted(spec["pins"]) != inputs:
            raise Unreadable(f"{where}: pins {sorted(spec['pins'])}, but {spec['master']} has inputs {inputs}")
        untied = sorted({level for level in spec["pins"].values()} - set(plan["ties"]))
        if untied:
            raise Unreadable(f"{where}: no tie cell for level {untied[0]}")
    for name, mix in plan["mixes"].items():
        unknown = sorted(set(mix["counts"]) - set(plan["types"]))
        if unknown:
            raise Unreadable(f"{path}:{mix['line']}: mix {name} names no type {unknown[0]}")
    for name, region in plan["regions"].items():
        if region["mix"] not in plan["mixes"]:
            raise Unreadable(f"{path}:{region['line']}: region {name} names no mix {region['mix']}")
    missing = [name for name in REGIONS if name not in plan["regions"]]
    if missing:
        raise Unreadable(f"{path}: no region line for {', '.join(missing)}")
    return plan


# Every spare and tie cell that the plan places, by instance name
def planned_cells(plan):
    spares = {}
    ties = {}
    for region, entry in plan["regions"].items():
        counts = plan["mixes"][entry["mix"]]["counts"]
        for cluster in range(entry["clusters"]):
            levels = set()
            for type_name, count in counts.items():
                spec = plan["types"][type_name]
                for k in range(count):
                    spares[f"{PREFIX}{region}_{cluster}_{type_name}_{k}"] = {
                        "region": region, "cluster": cluster, "type": type_name}
                if count:
                    levels |= set(spec["pins"].values())
            for level in plan["ties"]:
                ties[f"{PREFIX}tie{level}_{region}_{cluster}"] = {
                    "region": region, "cluster": cluster, "level": level, "needed": level in levels}
    return spares, ties


# ============================================================================
# Binding
# ============================================================================

BIND_FIELDS = "bind SPARE TYPE CELL UNIT DISTANCE_UM PIN=NET ..."


def read_binding(path):
    entries = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            pins = {}
            ok = len(words) >= 7 and words[0] == "bind"
            try:
                distance = float(words[5]) if ok else -1.0
            except ValueError:
                distance = -1.0
            ok = ok and distance >= 0
            for field in words[6:] if ok else []:
                pin, _, net = field.partition("=")
                if not re.fullmatch(r"\w+", pin) or not net or "=" in net or pin in pins:
                    ok = False
                    break
                pins[pin] = net
            if not ok:
                raise Unreadable(f"{path}:{number}: cannot parse '{text[:100]}', want '{BIND_FIELDS}'")
            entries.append({"line": number, "spare": words[1], "type": words[2], "cell": words[3],
                            "unit": words[4], "distance": distance, "pins": pins})
    return entries


# Each line must name a planned spare once, by its planned type, with every
# signal pin of its master and no other
def check_binding(entries, path, plan, cells, spares, report):
    used = {}
    wrong = []
    for entry in entries:
        name = entry["spare"]
        where = f"line {entry['line']}"
        if name not in spares:
            wrong.append(f"{where} names no planned spare {name}")
            continue
        if name in used:
            wrong.append(f"{where} names {name} again (line {used[name]['line']})")
            continue
        used[name] = entry
        faults = []
        planned = spares[name]["type"]
        if entry["type"] != planned:
            faults.append(f"binds {name} as {entry['type']}, planned {planned}")
        master = plan["types"][planned]["master"]
        pins = signal_pins(cells, master, "INPUT") + signal_pins(cells, master, "OUTPUT")
        unknown = sorted(set(entry["pins"]) - set(pins))
        if unknown:
            faults.append(f"gives {', '.join(unknown)}, no pin of {master}")
        unlisted = [pin for pin in pins if pin not in entry["pins"]]
        if unlisted:
            faults.append(f"leaves out {name}/{', '.join(unlisted)}")
        if faults:
            wrong.append(f"{where} {', '.join(faults)}")
    types = sorted({spares[name]["type"] for name in used})
    regions = {spares[name]["region"] for name in used}
    report.check("binding", not wrong,
                 f"{len(wrong)} of {len(entries)} lines wrong: {listed(wrong)}" if wrong else
                 f"{len(used)} spares used, of {len(types)} type{'s' * (len(types) != 1)} in {len(regions)} "
                 f"region{'s' * (len(regions) != 1)}, {path}")
    return used


# ============================================================================
# Layout
# ============================================================================

SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES",
           "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
COMPONENT_OPTIONS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "REGION", "EEQMASTER",
                     "GENERATE", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT"}
NET_OPTIONS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY",
               "SHIELDNET", "VPIN", "SUBNET", "XTALK", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY", "SHAPE",
               "MASK", "VIRTUAL"}

COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ .*?)?) ;")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
CONNECTIONS = re.compile(r"((?:\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\)\s*)*)(.*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
OPTION = re.compile(r"(?:^|\s)\+\s+(\S+)")
ROW = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (N|S|E|W|FN|FS|FE|FW)"
                 r"(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)?(?: \+ PROPERTY .*)? ;")


def spare_related(name):
    return plain(name).startswith(PREFIX)


# Sections that the check needs are read statement by statement, and every
# line of the nets is recognized; other sections are passed over whole
def read_def(path):
    layout = {"units": None, "rows": [], "masters": {}, "places": {}, "ports": {}, "nets": {}, "net_of": {},
              "spare_names": []}
    found = {"COMPONENTS": 0, "PINS": 0, "NETS": 0}
    declared = {}
    section = None
    statement = ""
    start = 0
    net = None
    ended = False

    def unparsed(number, text):
        raise Unreadable(f"{path}:{number}: cannot parse '{text.strip()[:100]}'")

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                unparsed(number, text)

            # Nets
            if section == "NETS":
                if net is None:
                    if text == "END NETS":
                        section = None
                        continue
                    match = re.match(r"- (\S+)\s*(.*)", text)
                    if not match:
                        unparsed(number, text)
                    net = {"name": match.group(1), "pins": [], "wired": False}
                    text = match.group(2)
                if not net["wired"]:
                    match = CONNECTIONS.fullmatch(text)
                    net["pins"] += CONNECTION.findall(match.group(1))
                    text = match.group(2).strip()
                    if text.startswith("+ "):
                        net["wired"] = True
                    elif text not in ("", ";"):
                        unparsed(number, line)
                elif not text.startswith(("+ ", "NEW ")) and text != ";":
                    unparsed(number, line)
                if "+" in text and any(keyword not in NET_OPTIONS for keyword in OPTION.findall(text)):
                    unparsed(number, line)
                if text.endswith(";"):
                    store_net(layout, net, path)
                    found["NETS"] += 1
                    net = None
                continue

            if section in SKIPPED:
                if text == f"END {section}":
                    section = None
                continue
            if section in ("COMPONENTS", "PINS") and text == f"END {section}" and not statement:
                section = None
                continue
            if section is None and not statement:
                if text == "END DESIGN":
                    ended = True
                    continue
                if text == "PROPERTYDEFINITIONS":
                    section = text
                    continue

            # Statements end with ';' and may run over several lines
            if not statement:
                start = number
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            whole, statement = statement, ""

            if section == "COMPONENTS":
                read_component(layout, whole, start, unparsed)
                found["COMPONENTS"] += 1
                continue
            if section == "PINS":
                match = re.match(r"- (\S+) ", whole)
                if not match:
                    unparsed(start, whole)
                direction = re.search(r"\+ DIRECTION (\S+)", whole)
                layout["ports"][match.group(1)] = direction.group(1) if direction else None
                found["PINS"] += 1
                continue
            words = whole.split()
            if words[0] in SKIPPED or words[0] in found:
                if len(words) != 3 or not words[1].isdigit() or words[0] in declared:
                    unparsed(start, whole)
                declared[words[0]] = int(words[1])
                section = words[0]
            elif words[0] == "UNITS":
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", whole)
                if not match:
                    unparsed(start, whole)
                layout["units"] = int(match.group(1))
            elif words[0] == "ROW":
                match = ROW.fullmatch(whole)
                if not match:
                    unparsed(start, whole)
                layout["rows"].append(match.groups())
            elif words[0] not in HEADER:
                unparsed(start, whole)

    if section is not None or statement or net is not None:
        raise Unreadable(f"{path}: ends inside {section or 'a statement'}")
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN")
    if layout["units"] is None or not layout["rows"]:
        raise Unreadable(f"{path}: no UNITS or no ROW")
    for key, count in found.items():
        if key not in declared:
            raise Unreadable(f"{path}: no {key} section")
        if count != declared[key]:
            raise Unreadable(f"{path}: {key} holds {count} entries, not {declared[key]}")
    layout["counts"] = found
    return layout


def read_component(layout, whole, number, unparsed):
    match = COMPONENT.fullmatch(whole)
    if not match or match.group(1) in layout["masters"]:
        unparsed(number, whole)
    name, master, options = match.groups()
    if any(keyword not in COMPONENT_OPTIONS for keyword in re.findall(r"\+ (\S+)", options)):
        unparsed(number, whole)
    layout["masters"][name] = master
    if spare_related(name) or master == BANK_MASTER:
        place = PLACEMENT.search(options)
        layout["places"][name] = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
        if spare_related(name):
            layout["spare_names"].append(name)


# Only the nets that touch a spare or carry its prefix are kept, but every
# connection must name an instance or port of the layout
def store_net(layout, net, path):
    name = net["name"]
    pins = net["pins"]
    for inst, pin in pins:
        if inst == "PIN" and pin not in layout["ports"] or inst != "PIN" and inst not in layout["masters"]:
            raise Unreadable(f"{path}: net {name} names {inst} {pin}, which the layout lacks")
    if spare_related(name) or any(spare_related(inst) for inst, pin in pins):
        layout["nets"][name] = pins
        for key in pins:
            if key in layout["net_of"]:
                raise Unreadable(f"{path}: {key[0]}/{key[1]} is on nets {layout['net_of'][key]} and {name}")
            layout["net_of"][key] = name


# ============================================================================
# Region geometry
# ============================================================================

def cell_box(entry, master, cells, units):
    x, y, orient = entry
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def core_box(layout, sites):
    boxes = []
    for site, x, y, orient, across, up, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise Unreadable(f"no LEF site {site} for the rows")
        width, height = (round(value * layout["units"]) for value in sites[site])
        across, up = int(across or 1), int(up or 1)
        step_x, step_y = int(step_x or 0), int(step_y or 0)
        x, y = int(x), int(y)
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# Each region is a test on a cell centre, as the plan's format defines it
def region_tests(layout, cells, sites, report):
    units = layout["units"]
    x0, core_y0, x1, core_y1 = core_box(layout, sites)
    width = x1 - x0
    if cells.get(BANK_MASTER, {}).get("size") is None:
        raise Unreadable(f"no LEF size for {BANK_MASTER}")
    banks = [(name, entry) for name, entry in layout["places"].items() if layout["masters"][name] == BANK_MASTER]
    unplaced = [plain(name) for name, entry in banks if entry is None]
    boxes = sorted(cell_box(entry, BANK_MASTER, cells, units) for name, entry in banks if entry is not None)
    ok = len(banks) == BANKS and not unplaced
    bank_y0 = min((box[1] for box in boxes), default=0)
    bank_y1 = max((box[3] for box in boxes), default=0)
    report.check("banks", ok, f"{len(boxes)} of {BANKS} {BANK_MASTER} placed"
                 + (f", unplaced {listed(unplaced)}" if unplaced else "")
                 + (f", row y {bank_y0 / units:.3f} to {bank_y1 / units:.3f} um" if boxes else "")
                 + f", core x {x0 / units:.3f} to {x1 / units:.3f} um")
    if not ok:
        for region in REGIONS:
            report.check(f"region {region}", False, f"no bank row of {BANKS} SRAMs")
        return None

    tests = {}
    spans = {}
    for lane in range(LANES):
        left, right = x0 + lane * width / LANES, x0 + (lane + 1) * width / LANES
        tests[f"lane{lane}"] = (lambda x, y, left=left, right=right:
                                left <= x < right and core_y0 <= y < bank_y0)
        spans[f"lane{lane}"] = (left, right, core_y0, bank_y0)
        left, right = boxes[2 * lane][2], boxes[2 * lane + 1][0]
        tests[f"channel{lane}"] = (lambda x, y, left=left, right=right:
                                   left <= x <= right and bank_y0 <= y <= bank_y1)
        spans[f"channel{lane}"] = (left, right, bank_y0, bank_y1)
    for index, third in enumerate(("west", "middle", "east")):
        left, right = x0 + index * width / 3, x0 + (index + 1) * width / 3
        tests[f"north_{third}"] = (lambda x, y, left=left, right=right:
                                   left <= x < right and bank_y1 < y <= core_y1)
        spans[f"north_{third}"] = (left, right, bank_y1, core_y1)
    for region in REGIONS:
        left, right, bottom, top = spans[region]
        report.check(f"region {region}", right > left and top > bottom,
                     f"x {left / units:.3f} to {right / units:.3f}, y {bottom / units:.3f} to {top / units:.3f} um")
    return tests


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, item, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_regions(layout, cells, plan, spares, ties, tests, report):
    units = layout["units"]
    present = set(layout["masters"])

    def region_of(name):
        entry = layout["places"].get(name)
        if entry is None:
            return "unplaced"
        master = layout["masters"][name]
        if master not in cells or cells[master]["size"] is None:
            return f"no LEF size for {master}"
        x0, y0, x1, y1 = cell_box(entry, master, cells, units)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        inside = [region for region, test in tests.items() if test(x, y)]
        return f"in {inside[0]}" if inside else f"in no region at ({x / units:.3f}, {y / units:.3f}) um"

    for region in REGIONS:
        entry = plan["regions"][region]
        counts = plan["mixes"][entry["mix"]]["counts"]

        # Count of each type and the tie cells that the cluster's inputs need
        short = []
        missing = []
        for type_name, count in counts.items():
            names = [name for name, spare in spares.items() if spare["region"] == region and spare["type"] == type_name]
            have = [name for name in names if name in present]
            if len(have) != len(names):
                short.append(f"{type_name} {len(have)} of {len(names)}")
                missing += sorted(set(names) - set(have))
        needed = [name for name, tie in ties.items() if tie["region"] == region and tie["needed"]]
        lost_ties = sorted(name for name in needed if name not in present)
        if lost_ties:
            short.append(f"tie cells {len(needed) - len(lost_ties)} of {len(needed)}")
            missing += lost_ties
        total = entry["clusters"] * sum(counts.values())
        report.check(f"count {region}", not short,
                     f"{', '.join(short)}; missing {listed(missing, ', ')}" if short else
                     f"{total} spares in {entry['clusters']} cluster{'s' * (entry['clusters'] != 1)} of "
                     f"{entry['mix']}, {len(needed)} tie cells")

        # Placement and masters of the spares and tie cells of the region
        own = sorted([name for name, spare in spares.items() if spare["region"] == region and name in present]
                     + [name for name, tie in ties.items() if tie["region"] == region and name in present])
        if tests is None:
            report.check(f"place {region}", False, "no region geometry to judge by")
        else:
            astray = [f"{name} {where}" for name in own for where in [region_of(name)] if where != f"in {region}"]
            report.check(f"place {region}", not astray,
                         f"{len(astray)} of {len(own)} cells outside the region: {listed(astray)}" if astray else
                         f"{len(own)} cells with their centres in the region")
        wrong = []
        for name in own:
            want = plan["types"][spares[name]["type"]]["master"] if name in spares else plan["ties"][ties[name]["level"]]
            if layout["masters"][name] != want:
                wrong.append(f"{name} is {layout['masters'][name]} (planned {want})")
        report.check(f"masters {region}", not wrong,
                     f"{len(wrong)} of {len(own)} cells resized: {listed(wrong)}" if wrong else
                     f"{len(own)} cells of their planned masters")


def drivers_of(layout, cells, net):
    found = []
    for inst, pin in layout["nets"][net]:
        if inst == "PIN":
            if layout["ports"][pin] in ("INPUT", "INOUT", None):
                found.append((inst, pin))
            continue
        master = layout["masters"][inst]
        if master not in cells or pin not in cells[master]["pins"]:
            raise Unreadable(f"net {net}: {inst}/{pin} is no pin of a LEF macro {master}")
        if cells[master]["pins"][pin]["direction"] in ("OUTPUT", "INOUT", None):
            found.append((inst, pin))
    return found


def check_connections(layout, cells, plan, spares, ties, report, used=None):
    present = [name for name in spares if name in layout["masters"] and name not in (used or {})]
    tie_level = {master: level for level, master in plan["ties"].items()}
    unused = "unused " if used is not None else ""

    # Inputs: every input on a net whose one driver is a tie cell of its level
    wrong = []
    inputs = 0
    tie_nets = set()
    for name in present:
        spec = plan["types"][spares[name]["type"]]
        for pin in signal_pins(cells, layout["masters"][name], "INPUT"):
            inputs += 1
            where = f"{name}/{pin}"
            if pin not in spec["pins"]:
                wrong.append(f"{where} has no level in the plan")
                continue
            level = spec["pins"][pin]
            net = layout["net_of"].get((name, pin))
            if net is None:
                wrong.append(f"{where} is open")
                continue
            drivers = drivers_of(layout, cells, net)
            if len(drivers) != 1:
                wrong.append(f"{where} on {net} with {len(drivers) or 'no'} driver{'s' * (len(drivers) != 1)}")
                continue
            inst, driver_pin = drivers[0]
            if inst == "PIN":
                wrong.append(f"{where} on {net} driven by port {plain(driver_pin)}")
                continue
            master = layout["masters"][inst]
            if master not in tie_level:
                wrong.append(f"{where} on {net} driven by {plain(inst)} ({master})")
                continue
            tie_nets.add(net)
            if tie_level[master] != level:
                wrong.append(f"{where} on {net} at level {tie_level[master]} (planned {level})")
    report.check("inputs tied", not wrong,
                 f"{len(wrong)} of {inputs} spare inputs wrong: {listed(wrong)}" if wrong else
                 f"{inputs} inputs of {len(present)} {unused}spares on tie cells of their planned levels")

    # Tie nets: named for their cluster's tie cell, which alone drives them,
    # and loaded by that cluster's spare inputs only
    tie_nets |= {net for net in layout["nets"] if plain(net).startswith(f"{PREFIX}tie")}
    for name in ties:
        for pin in signal_pins(cells, layout["masters"][name], "OUTPUT") if name in layout["masters"] else []:
            if (name, pin) in layout["net_of"]:
                tie_nets.add(layout["net_of"][(name, pin)])
    wrong = []
    unloaded = 0
    for net in sorted(tie_nets):
        tie_name = plain(net)[:-len(TIE_NET_SUFFIX)] if plain(net).endswith(TIE_NET_SUFFIX) else None
        owner = ties.get(tie_name)
        drivers = drivers_of(layout, cells, net)
        if owner is None:
            wrong.append(f"{net} is named for no planned tie cell")
            continue
        if [inst for inst, pin in drivers] != [tie_name]:
            wrong.append(f"{net} driven by {listed((plain(inst) for inst, pin in drivers), ', ') or 'nothing'}")
        loads = [(inst, pin) for inst, pin in layout["nets"][net] if (inst, pin) not in drivers]
        strays = [f"{plain(inst)}/{pin}" for inst, pin in loads
                  if inst not in spares
                  or (spares[inst]["region"], spares[inst]["cluster"]) != (owner["region"], owner["cluster"])]
        if strays:
            wrong.append(f"{net} also loads {listed(strays, ', ')}")
        if not loads:
            unloaded += 1
    report.check("tie nets", not wrong,
                 f"{len(wrong)} wrong: {listed(wrong)}" if wrong else
                 f"{len(tie_nets)} nets, each driven by its own tie cell and loaded by its cluster's spares alone"
                 + (f" ({unloaded} without loads)" if unloaded else ""))

    # Outputs: left open, so that no spare was taken into a net
    wrong = []
    outputs = 0
    for name in present:
        for pin in signal_pins(cells, layout["masters"][name], "OUTPUT"):
            outputs += 1
            if (name, pin) in layout["net_of"]:
                wrong.append(f"{name}/{pin} on {layout['net_of'][(name, pin)]}")
    report.check("outputs open", not wrong,
                 f"{len(wrong)} of {outputs} spare outputs connected: {listed(wrong)}" if wrong else
                 f"{outputs} outputs of {len(present)} {unused}spares on no net")

    if used is not None:
        check_used(layout, cells, used, tie_nets, report)


# Used spares: every pin on the net that the binding gives it. A tie net
# that a used spare still loads would hold the patch at a constant.
def check_used(layout, cells, used, tie_nets, report):
    wrong = []
    pins = 0
    for name in sorted(used):
        bound = used[name]["pins"]
        if name not in layout["masters"]:
            wrong.append(f"{name} is not in the layout")
            continue
        master = layout["masters"][name]
        for pin in signal_pins(cells, master, "INPUT") + signal_pins(cells, master, "OUTPUT"):
            pins += 1
            net = layout["net_of"].get((name, pin))
            where = f"{name}/{pin}"
            if net is not None and net in tie_nets:
                wrong.append(f"{where} left on tie net {plain(net)}")
            elif pin not in bound:
                if net is not None:
                    wrong.append(f"{where} on {plain(net)}, which the binding does not give")
            elif net is None:
                wrong.append(f"{where} open (bound to {bound[pin]})")
            elif plain(net) != bound[pin]:
                wrong.append(f"{where} on {plain(net)} (bound to {bound[pin]})")
    report.check("used spares", not wrong,
                 f"{len(wrong)} of {pins} pins of {len(used)} used spares wrong: {listed(wrong)}" if wrong else
                 f"{pins} pins of {len(used)} used spares on the nets of the binding, none on a tie net")


def check_names(layout, spares, ties, report):
    strays = [plain(name) for name in layout["spare_names"] if name not in spares and name not in ties]
    nets = [plain(net) for net in layout["nets"] if spare_related(net)
            and not (plain(net).endswith(TIE_NET_SUFFIX) and plain(net)[:-len(TIE_NET_SUFFIX)] in ties)]
    wrong = strays + [f"net {net}" for net in nets]
    report.check("names", not wrong,
                 f"{len(wrong)} outside the plan: {listed(wrong)}" if wrong else
                 f"{len(layout['spare_names'])} instances with the prefix {PREFIX}, all in the plan")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout against the spare plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--binding", help="spares that a metal-only change uses, with the nets of their pins")
    args = parser.parse_args()

    report = Report()
    try:
        cells, sites = read_lefs(args.lef)
        plan = read_plan(args.plan, cells)
        spares, ties = planned_cells(plan)
        report.check("plan", True, f"{len(spares)} spares of {len(plan['types'])} types and {len(ties)} tie cells "
                     f"in {len(plan['regions'])} regions, {args.plan}")
        used = None
        if args.binding is not None:
            used = check_binding(read_binding(args.binding), args.binding, plan, cells, spares, report)
        layout = read_def(args.def_file)
        report.check("layout", True, f"{layout['counts']['COMPONENTS']} instances, {layout['counts']['NETS']} nets, "
                     f"{args.def_file}")
        tests = region_tests(layout, cells, sites, report)
        check_regions(layout, cells, plan, spares, ties, tests, report)
        check_connections(layout, cells, plan, spares, ties, report, used)
        check_names(layout, spares, ties, report)
    except (OSError, Unreadable, ValueError, KeyError) as problem:
        report.check("read", False, f"{type(problem).__name__}: {problem}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
