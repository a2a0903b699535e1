# ============================================================================
# hold_class_stage.py    Hold buffer classes by the stage that inserted them
# ============================================================================

import argparse
import collections
import re
import sys


class Unreadable(Exception):
    pass


# Net of each hold buffer's input pin, and the driver of every net
def hold_inputs(path):
    inputs = {}
    drivers = {}
    inside = False
    text = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text += line
            if not line.rstrip().endswith(";"):
                continue
            head = text.split("+", 1)[0]
            text = ""
            found = re.match(r"\s*- (\S+)", head)
            if not found:
                continue
            net = found.group(1)
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                inst = inst.replace("\\", "")
                if inst.startswith("hold") and pin == "A":
                    inputs[inst] = net
                if pin in ("Y", "Q", "QN", "GCLK"):
                    drivers[net] = inst
    if not inputs:
        raise Unreadable(f"{path}: no hold buffer inputs found")
    return inputs, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--classes", required=True, help="report of hold_classes.tcl")
    parser.add_argument("--stages", required=True, help="map of hold_by_stage.py")
    parser.add_argument("--match", action="append", default=[], help="CLASS=REGEX, classes to show apart")
    args = parser.parse_args()

    first_class = {}
    with open(args.classes) as handle:
        for line in handle:
            found = re.match(r"^(hold\S+)\s+(\d+)\s+(.*)$", line)
            if found:
                first_class[found.group(1)] = found.group(3).strip()
    if not first_class:
        raise Unreadable(f"{args.classes}: no chain lines")
    born = dict(line.split() for line in open(args.stages) if line.strip())

    inputs, drivers = hold_inputs(args.def_file)
    groups = [entry.split("=", 1) for entry in args.match]
    table = collections.Counter()
    for buffer in inputs:
        first = buffer
        for _ in range(64):
            driver = drivers.get(inputs.get(first, ""), "")
            if not driver.startswith("hold"):
                break
            first = driver
        if first not in first_class:
            raise Unreadable(f"{buffer}: its chain head {first} is not in the classes report")
        if buffer not in born:
            raise Unreadable(f"{buffer}: not in the stage map")
        label = "other"
        for name, pattern in groups:
            if re.search(pattern, first_class[first]):
                label = name
                break
        table[(label, born[buffer])] += 1

    stages = sorted({stage for _, stage in table}, key=lambda stage: int(stage.split("_")[0]) if stage[0].isdigit() else 99)
    labels = [name for name, _ in groups] + ["other"]
    print(f"{'class':36}" + "".join(f"{stage:>12}" for stage in stages) + f"{'total':>8}")
    for label in labels:
        row = [table[(label, stage)] for stage in stages]
        print(f"{label:36}" + "".join(f"{count:12d}" for count in row) + f"{sum(row):8d}")
    row = [sum(table[(label, stage)] for label in labels) for stage in stages]
    print(f"{'all':36}" + "".join(f"{count:12d}" for count in row) + f"{sum(row):8d}")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, ValueError) as problem:
        print(f"hold_class_stage: {problem}", file=sys.stderr)
        sys.exit(1)
