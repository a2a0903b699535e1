# ============================================================================
# spare_plan.py    Reader of the spare cell plan and the kit's views
# ============================================================================

import gzip
import re
from collections import OrderedDict

REGIONS = ["lane0", "lane1", "lane2", "lane3", "channel0", "channel1", "channel2", "channel3",
           "north_west", "north_middle", "north_east"]


class Plan:
    def __init__(self, path):
        self.path = path
        self.ties = {}
        self.types = OrderedDict()
        self.mixes = OrderedDict()
        self.regions = OrderedDict()
        self.reach = None
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            keyword = words[0]
            if keyword == "tie":
                self.need(len(words) == 3 and words[1] in ("0", "1"), where, "tie LEVEL MASTER, LEVEL 0 or 1")
                self.need(int(words[1]) not in self.ties, where, f"tie {words[1]} given twice")
                self.ties[int(words[1])] = words[2]
            elif keyword == "type":
                self.need(len(words) >= 4, where, "type NAME MASTER PIN=LEVEL ...")
                self.need(words[1] not in self.types, where, f"type {words[1]} given twice")
                levels = OrderedDict()
                for word in words[3:]:
                    match = re.fullmatch(r"(\w+)=([01])", word)
                    self.need(match is not None, where, f"{word} is not PIN=LEVEL")
                    self.need(match.group(1) not in levels, where, f"pin {match.group(1)} tied twice")
                    levels[match.group(1)] = int(match.group(2))
                self.types[words[1]] = (words[2], levels)
            elif keyword == "mix":
                self.need(len(words) >= 3, where, "mix NAME TYPE=COUNT ...")
                self.need(words[1] not in self.mixes, where, f"mix {words[1]} given twice")
                counts = OrderedDict()
                for word in words[2:]:
                    match = re.fullmatch(r"(\w+)=(\d+)", word)
                    self.need(match is not None, where, f"{word} is not TYPE=COUNT")
                    self.need(match.group(1) in self.types, where, f"mix names type {match.group(1)}, never given")
                    self.need(int(match.group(2)) > 0, where, f"{word}: a count must be above 0")
                    counts[match.group(1)] = int(match.group(2))
                self.mixes[words[1]] = counts
            elif keyword == "region":
                self.need(len(words) == 4 and words[3].isdigit(), where, "region NAME MIX CLUSTERS")
                self.need(words[1] in REGIONS, where, f"{words[1]} is no region of the floorplan")
                self.need(words[1] not in self.regions, where, f"region {words[1]} given twice")
                self.need(words[2] in self.mixes, where, f"region names mix {words[2]}, never given")
                self.regions[words[1]] = (words[2], int(words[3]))
            elif keyword == "reach":
                self.need(len(words) == 2 and self.reach is None, where, "one reach UM line")
                self.reach = float(words[1])
            else:
                self.need(False, where, f"unknown keyword {keyword}")
        self.need(self.reach is not None, path, "no reach line")
        missing = [name for name in REGIONS if name not in self.regions]
        self.need(not missing, path, f"regions without spares: {' '.join(missing)}")
        for name, (mix, clusters) in self.regions.items():
            self.need(clusters > 0, path, f"region {name} has no cluster")
        for name, (master, levels) in self.types.items():
            for level in set(levels.values()):
                self.need(level in self.ties, path, f"type {name} ties a pin to {level}, which has no tie cell")

    @staticmethod
    def need(condition, where, text):
        if not condition:
            raise SystemExit(f"{where}: {text}")

    def count(self, region, kind):
        mix, clusters = self.regions[region]
        return clusters * self.mixes[mix].get(kind, 0)

    def cluster_levels(self, mix):
        return sorted({level for kind in self.mixes[mix] for level in self.types[kind][1].values()})


# ----------------------------------------------------------------------------
# LEF: sizes and signal pins by direction
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = {}
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif macro and pin and words[0] == "USE":
                macros[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def signal_inputs(macros, master):
    pins = macros[master]["pins"]
    return [name for name, pin in pins.items()
            if pin.get("direction") == "INPUT" and pin.get("use", "SIGNAL") not in ("POWER", "GROUND")]


# ----------------------------------------------------------------------------
# Liberty: leakage states and output functions
# ----------------------------------------------------------------------------

def read_leakage(paths, masters):
    """{master: {"file", "states": [(when, pW)], "functions": {pin: text}}}"""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        group = None
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    pin = None
                    if cell:
                        found[cell] = {"file": path, "states": {}, "functions": {}}
                    continue
                if not cell:
                    continue
                if re.match(r"leakage_power\s*\(", line):
                    group = {"when": None, "value": None}
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    group = None
                    continue
                if group is not None:
                    match = re.match(r"value\s*:\s*([-\d.eE+]+)", line)
                    if match:
                        group["value"] = float(match.group(1))
                    match = re.match(r"when\s*:\s*\"([^\"]*)\"", line)
                    if match:
                        group["when"] = match.group(1)
                    if line.startswith("}"):
                        if group["when"] is not None and group["value"] is not None:
                            states = found[cell]["states"]
                            states[group["when"]] = states.get(group["when"], 0.0) + group["value"]
                        group = None
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    found[cell]["functions"][pin] = match.group(1)
    return found


def evaluate(text, values):
    expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                        lambda match: match.group(1) if match.group(1) in ("not", "and", "or")
                        else f"v['{match.group(1)}']", expression)
    return bool(eval(expression, {}, {"v": values}))


def state_leakage(entry, levels):
    """Leakage (pW) with the inputs at the given levels: the output follows
    its function, and a stored state that the levels leave open takes its
    worse value. None when no state of the library fits."""
    values = {pin: bool(level) for pin, level in levels.items()}
    for pin, function in entry["functions"].items():
        if function.strip() in ("0", "1"):
            values[pin] = function.strip() == "1"
            continue
        names = set(re.findall(r"\b([A-Za-z_]\w*)\b", function))
        if names <= set(values):
            values[pin] = evaluate(function, values)
    worst = None
    for when, value in entry["states"].items():
        names = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", when)))
        free = [name for name in names if name not in values]
        for index in range(1 << len(free)):
            trial = dict(values)
            trial.update({name: bool(index >> bit & 1) for bit, name in enumerate(free)})
            if evaluate(when, trial):
                worst = value if worst is None else max(worst, value)
    return worst


def group_body(text, start):
    """Text between the brace at start and its match."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise SystemExit("unbalanced braces in a Liberty file")


def read_table(body, kind):
    match = re.search(kind + r"\s*\(\s*\w+\s*\)\s*\{", body)
    if not match:
        return None
    table = group_body(body, match.end() - 1)
    slews = [float(value) for value in re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table).group(1).split(",")]
    loads = [float(value) for value in re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table).group(1).split(",")]
    rows = [[float(value) for value in row.split(",")]
            for row in re.findall(r"\"([-\d.,\s eE+]+)\"", table.split("values", 1)[1])]
    return slews, loads, rows


def read_delays(paths, masters):
    """{master: {related pin: {"cell_rise"|"cell_fall": (slews, loads, rows)}}}"""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) not in masters:
                continue
            body = group_body(text, match.end() - 1)
            arcs = found.setdefault(match.group(1), {})
            for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
                group = group_body(body, timing.end() - 1)
                related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", group)
                kind = re.search(r"timing_type\s*:\s*(\w+)", group)
                if not related or (kind and kind.group(1) not in ("combinational", "rising_edge")):
                    continue
                for table in ("cell_rise", "cell_fall"):
                    values = read_table(group, table)
                    if values:
                        arcs.setdefault(related.group(1), {})[table] = values
    return found


def interpolate(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    row = bracket(slews, slew)
    column = bracket(loads, load)
    s0, s1, l0, l1 = slews[row], slews[row + 1], loads[column], loads[column + 1]
    ts = (slew - s0) / (s1 - s0)
    tl = (load - l0) / (l1 - l0)
    return ((1 - ts) * (1 - tl) * rows[row][column] + ts * (1 - tl) * rows[row + 1][column]
            + (1 - ts) * tl * rows[row][column + 1] + ts * tl * rows[row + 1][column + 1])


def arc_delay(delays, master, pin, slew, load):
    """Mean of rise and fall delay from pin, or None."""
    tables = delays.get(master, {}).get(pin, {})
    if "cell_rise" not in tables or "cell_fall" not in tables:
        return None
    return (interpolate(tables["cell_rise"], slew, load) + interpolate(tables["cell_fall"], slew, load)) / 2
