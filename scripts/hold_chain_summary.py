# ============================================================================
# hold_chain_summary.py    Hold chains by class, pin and stage, two layouts
# ============================================================================

import argparse
import collections
import re
import statistics
import sys

LINE = re.compile(r"^(hold\S+)\s+(\d+)\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\S+) -> (\S+)$")


class Unreadable(Exception):
    pass


def class_of(start, end):
    if "u_bank.u_sram" in end:
        pin = re.sub(r"\[\d+\]$", "", end.rsplit("/", 1)[1])
        return f"bank SRAM {pin}"
    if "u_lane_rx.u_buffer.u_macro" in end:
        return "lane SRAM"
    if "/" not in end:
        return "output port"
    name, pin = end.rsplit("/", 1)
    parts = name.split(".")
    unit = re.sub(r"\.g_[a-z_]+", "", re.sub(r"\[\d+\]", "", ".".join(parts[:-1]))) or "top"
    source = "port" if "/" not in start else "register"
    return f"{unit} {pin} from {source}"


def read(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("head"):
                continue
            found = LINE.match(line.strip())
            if not found:
                raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
            head, size, stages, launch, capture, skew, slack, chain, start, end = found.groups()
            chains.append({"size": int(size), "stages": stages, "launch": float(launch), "capture": float(capture),
                           "skew": float(skew), "slack": float(slack), "delay": float(chain),
                           "start": start, "end": end, "class": class_of(start, end)})
    if not chains:
        raise Unreadable(f"{path}: no chains")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs=2, help="hold_chain_paths.tcl reports, older first")
    parser.add_argument("--labels", nargs=2, default=["older", "newer"])
    parser.add_argument("--match", default="", help="regex of the classes listed by stage and by bank")
    args = parser.parse_args()

    layouts = [read(path) for path in args.reports]
    print(f"{'class':44} " + " ".join(f"{label + ' buffers':>12} {'chains':>6} {'skew':>7} {'delay':>6}"
                                      for label in args.labels))
    classes = sorted({chain["class"] for chains in layouts for chain in chains},
                     key=lambda name: -sum(chain["size"] for chain in layouts[1] if chain["class"] == name))
    for name in classes:
        cells = []
        for chains in layouts:
            mine = [chain for chain in chains if chain["class"] == name]
            if mine:
                cells.append(f"{sum(chain['size'] for chain in mine):12d} {len(mine):6d} "
                             f"{statistics.mean(chain['skew'] for chain in mine):7.1f} "
                             f"{statistics.mean(chain['delay'] for chain in mine):6.1f}")
            else:
                cells.append(f"{0:12d} {0:6d} {'-':>7} {'-':>6}")
        print(f"{name:44} " + " ".join(cells))
    print(f"{'all':44} " + " ".join(f"{sum(chain['size'] for chain in chains):12d} {len(chains):6d}"
                                      + " " * 15 for chains in layouts))

    if args.match:
        for label, chains in zip(args.labels, layouts):
            mine = [chain for chain in chains if re.search(args.match, chain["class"])]
            print(f"\n{label}: classes matching '{args.match}'")
            by_stage = collections.Counter()
            for chain in mine:
                by_stage[chain["stages"]] += chain["size"]
            print("  by stage: " + ", ".join(f"{stage} {count}" for stage, count in sorted(by_stage.items())))
            by_target = collections.defaultdict(list)
            for chain in mine:
                target = chain["end"].rsplit("/", 1)[0] if "u_macro" in chain["end"] else \
                    re.sub(r"\[\d+\]", "[*]", chain["end"].rsplit("/", 1)[0])
                by_target[target].append(chain)
            for target, group in sorted(by_target.items()):
                print(f"  {target:60} {sum(chain['size'] for chain in group):4d} buffers, launch "
                      f"{statistics.mean(chain['launch'] for chain in group):6.1f}, capture "
                      f"{statistics.mean(chain['capture'] for chain in group):6.1f} ps, slack "
                      f"{min(chain['slack'] for chain in group):5.1f} to {max(chain['slack'] for chain in group):5.1f}")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, ValueError) as problem:
        print(f"hold_chain_summary: {problem}", file=sys.stderr)
        sys.exit(1)
