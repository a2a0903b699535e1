# ============================================================================
# spef_net_diff.py    Capacitance of nets in two SPEF files, by neighbour
# ============================================================================

import argparse
import collections
import sys


class Unreadable(Exception):
    pass


def read_nets(path, wanted):
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line.startswith("*") and not line.startswith("*D_NET") and " " in line \
                    and line.split()[0][1:].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                section = "net"
                _, key, total = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                if name in wanted:
                    current = {"total": float(total), "ground": 0.0, "coupling": collections.Counter(),
                               "resistance": 0.0, "pins": []}
                    nets[name] = current
                else:
                    current = None
                continue
            if current is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                pin = line.split()[1]
                key, _, port = pin.partition(":")
                current["pins"].append(names.get(key, key) + (":" + port if port else ""))
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    current["ground"] += float(fields[2])
                elif len(fields) == 4:
                    other = fields[2].split(":")[0]
                    current["coupling"][names.get(other, other)] += float(fields[3])
                else:
                    raise Unreadable(f"{path}: cap line '{line}'")
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    raise Unreadable(f"{path}: res line '{line}'")
                current["resistance"] += float(fields[3])
    missing = [name for name in wanted if name not in nets]
    if missing:
        raise Unreadable(f"{path}: no D_NET for {', '.join(missing)}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--least", type=float, default=0.005, help="smallest change of a neighbour shown, fF")
    args = parser.parse_args()

    before = read_nets(args.before, set(args.nets))
    after = read_nets(args.after, set(args.nets))
    for name in args.nets:
        one, two = before[name], after[name]
        print(f"net {name}")
        for field in ("total", "ground"):
            print(f"  {field:10} {one[field] * 1e3:9.4f} fF -> {two[field] * 1e3:9.4f} fF  "
                  f"({(two[field] - one[field]) * 1e3:+.4f})")
        coupled_one = sum(one["coupling"].values())
        coupled_two = sum(two["coupling"].values())
        print(f"  {'coupling':10} {coupled_one * 1e3:9.4f} fF -> {coupled_two * 1e3:9.4f} fF  "
              f"({(coupled_two - coupled_one) * 1e3:+.4f}), {len(one['coupling'])} -> {len(two['coupling'])} neighbours")
        print(f"  {'resistance':10} {one['resistance']:9.2f} ohm -> {two['resistance']:9.2f} ohm")
        if sorted(one["pins"]) != sorted(two["pins"]):
            print(f"  pins differ: {sorted(set(one['pins']) ^ set(two['pins']))}")
        neighbours = set(one["coupling"]) | set(two["coupling"])
        changes = sorted(((two["coupling"][other] - one["coupling"][other]) * 1e3, other) for other in neighbours)
        for change, other in changes:
            if abs(change) >= args.least:
                print(f"  neighbour {other:48} {one['coupling'][other] * 1e3:8.4f} -> "
                      f"{two['coupling'][other] * 1e3:8.4f} fF  ({change:+.4f})")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, ValueError) as problem:
        print(f"spef_net_diff: {problem}", file=sys.stderr)
        sys.exit(1)
