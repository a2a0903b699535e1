# ============================================================================
# slvt_summary.py    SLVT logic cells by unit, endpoint, stage and slack
# ============================================================================

import argparse
import collections
import re
import sys

SLACK_BINS = [(None, 20), (20, 50), (50, 100), (100, 200), (200, None)]


class Unreadable(Exception):
    pass


def unit_of(pin):
    name = pin.rsplit("/", 1)[0].replace("\\", "")
    if "/" not in pin:
        return "port"
    parts = name.split(".")
    if len(parts) < 2:
        return "top"
    unit = re.sub(r"\[\d+\]", "", ".".join(parts[:-1]))
    unit = re.sub(r"\.g_[a-z_]+", "", unit)
    return unit or "top"


def end_kind(pin):
    if "/" not in pin:
        return "output port"
    pin_name = pin.rsplit("/", 1)[1]
    if pin_name == "ENA":
        return "gate enable"
    if "u_macro" in pin or "u_sram" in pin:
        return "SRAM"
    return f"register {pin_name}"


def read_paths(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) >= 4 and fields[0] != "instance" and re.match(r"^-?[\d.]+$|^-$", fields[2]):
                if fields[2] == "-":
                    cells[fields[0]] = (None, "unconstrained", "unconstrained")
                elif len(fields) >= 6 and fields[4] == "->":
                    cells[fields[0]] = (float(fields[2]), fields[3], fields[5])
            if line.startswith("max_delay/setup"):
                break
    if not cells:
        raise Unreadable(f"{path}: no cell lines")
    return cells


def bin_of(slack):
    for low, high in SLACK_BINS:
        if slack is not None and (low is None or slack >= low) and (high is None or slack < high):
            return f"{low if low is not None else ''}..{high if high is not None else ''}"
    return "none"


def table(title, counter_one, counter_two, labels):
    print(f"\n{title:44} {labels[0]:>10} {labels[1]:>10} {'change':>8}")
    for key in sorted(set(counter_one) | set(counter_two), key=lambda key: -(counter_two[key] - counter_one[key])):
        print(f"{str(key):44} {counter_one[key]:10d} {counter_two[key]:10d} {counter_two[key] - counter_one[key]:+8d}")
    print(f"{'all':44} {sum(counter_one.values()):10d} {sum(counter_two.values()):10d} "
          f"{sum(counter_two.values()) - sum(counter_one.values()):+8d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", nargs=2, required=True, help="slvt_paths.tcl reports, older first")
    parser.add_argument("--origins", nargs=2, required=True, help="vt_by_stage.py --origins maps, older first")
    parser.add_argument("--labels", nargs=2, default=["older", "newer"])
    args = parser.parse_args()

    sets = []
    for paths, origins in zip(args.paths, args.origins):
        cells = read_paths(paths)
        born = dict(line.split() for line in open(origins) if line.strip())
        missing = [name for name in cells if name not in born]
        if missing:
            raise Unreadable(f"{origins}: {len(missing)} SLVT cells of {paths} missing, {missing[:3]}")
        sets.append((cells, born))

    def count(key):
        return [collections.Counter(key(name, entry, born) for name, entry in cells.items()) for cells, born in sets]

    table("stage it became SLVT", *count(lambda name, entry, born: born[name]), args.labels)
    table("slack of its worst setup path (ps)", *count(lambda name, entry, born: bin_of(entry[0])), args.labels)
    table("unit of the endpoint", *count(lambda name, entry, born: unit_of(entry[2])), args.labels)
    table("endpoint", *count(lambda name, entry, born: end_kind(entry[2])), args.labels)
    table("stage, slack", *count(lambda name, entry, born: f"{born[name]} {bin_of(entry[0])}"), args.labels)
    table("11_groute cells by endpoint unit",
          *count(lambda name, entry, born: unit_of(entry[2]) if born[name] == "11_groute" else "(other stages)"),
          args.labels)


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, ValueError) as problem:
        print(f"slvt_summary: {problem}", file=sys.stderr)
        sys.exit(1)
