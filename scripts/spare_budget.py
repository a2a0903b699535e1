#!/usr/bin/env python3
# ============================================================================
# spare_budget.py    Leakage at SS and area of the spare cell plan
# ============================================================================

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_plan import Plan, arc_delay, read_delays, read_lef, read_leakage, signal_inputs, state_leakage  # noqa: E402

REGISTERS = ("SDF", "DFF")
FLAVOURS = [("RVT", "_R"), ("LVT", "_L"), ("SLVT", "_SL")]


def flavour(master, suffix):
    return re.sub(r"_(R|L|SL)$", suffix, master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="SS libraries")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core-width", type=float, required=True, help="um")
    parser.add_argument("--core-height", type=float, required=True, help="um")
    parser.add_argument("--utilization", type=float, required=True, help="routed utilization without spares, %%")
    parser.add_argument("--utilization-max", type=float, required=True, help="%%")
    parser.add_argument("--leakage-max", type=float, required=True, help="mW")
    parser.add_argument("--slew", type=float, required=True, help="input slew of the delay figures, ps")
    parser.add_argument("--load", type=float, required=True, help="load of the delay figures, fF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    plan = Plan(args.plan)
    core_area = args.core_width * args.core_height
    macros = read_lef(args.lef)
    masters = {master for master, _ in plan.types.values()} | set(plan.ties.values())
    for master in sorted(masters):
        if master not in macros or macros[master]["size"] is None:
            raise SystemExit(f"{master}: no LEF macro with a size")
    masters |= {flavour(master, suffix) for master, _ in plan.types.values() for _, suffix in FLAVOURS}
    leakage = read_leakage(args.liberty, masters)
    delays = read_delays(args.liberty, masters)
    problems = []

    # Each type: pins as tied, leakage in that state and in its best one
    rows = []
    per_type = {}
    for kind, (master, levels) in plan.types.items():
        inputs = signal_inputs(macros, master)
        if sorted(inputs) != sorted(levels):
            raise SystemExit(f"type {kind}: the plan ties {' '.join(levels)}, {master} has inputs {' '.join(inputs)}")
        if master not in leakage:
            raise SystemExit(f"{master}: in no Liberty file given")
        tied = state_leakage(leakage[master], levels)
        if tied is None:
            raise SystemExit(f"{master}: no leakage state fits {levels}")
        best = None
        for bits in itertools.product((0, 1), repeat=len(inputs)):
            trial = state_leakage(leakage[master], dict(zip(inputs, bits)))
            if trial is not None and (best is None or trial < best[0]):
                best = (trial, dict(zip(inputs, bits)))
        width, height = macros[master]["size"]
        per_type[kind] = (tied, width * height)
        rows.append((kind, master, " ".join(f"{pin}={level}" for pin, level in levels.items()), tied,
                     best[0], " ".join(f"{pin}={level}" for pin, level in best[1].items()), width * height,
                     os.path.basename(leakage[master]["file"])))
    # The same types in each threshold flavour: leakage as tied, and the
    # delay from the first input (the clock of a register)
    flavours = []
    for kind, (master, levels) in plan.types.items():
        first = "CLK" if "CLK" in levels else next(iter(levels))
        row = [kind, first]
        for _, suffix in FLAVOURS:
            other = flavour(master, suffix)
            if other not in leakage:
                row += [None, None]
                continue
            row += [state_leakage(leakage[other], levels), arc_delay(delays, other, first, args.slew, args.load)]
        if arc_delay(delays, master, first, args.slew, args.load) is None:
            raise SystemExit(f"{master}: no delay table from {first}")
        flavours.append(row)

    ties = {}
    for level, master in plan.ties.items():
        if master not in leakage:
            raise SystemExit(f"{master}: in no Liberty file given")
        value = state_leakage(leakage[master], {})
        if value is None:
            raise SystemExit(f"{master}: no leakage state")
        width, height = macros[master]["size"]
        ties[level] = (value, width * height)

    # Totals over the regions
    counts = {kind: 0 for kind in plan.types}
    tie_counts = {level: 0 for level in plan.ties}
    for region, (mix, clusters) in plan.regions.items():
        for kind, count in plan.mixes[mix].items():
            counts[kind] += clusters * count
        for level in plan.cluster_levels(mix):
            tie_counts[level] += clusters
    leak_pw = sum(counts[kind] * per_type[kind][0] for kind in per_type)
    leak_pw += sum(tie_counts[level] * ties[level][0] for level in ties)
    area = sum(counts[kind] * per_type[kind][1] for kind in per_type)
    area += sum(tie_counts[level] * ties[level][1] for level in ties)
    added = 100.0 * area / core_area
    leak_mw = leak_pw * 1e-9
    if leak_mw >= args.leakage_max:
        problems.append(f"leakage {leak_mw:.4f} mW, limit {args.leakage_max} mW")
    if args.utilization + added > args.utilization_max:
        problems.append(f"utilization {args.utilization + added:.2f}%, limit {args.utilization_max}%")

    lines = [f"plan           {args.plan}", ""]
    lines.append(f"{'type':<8} {'master':<22} {'tied':<22} {'leak pW':>9} {'best pW':>9} "
                 f"{'best state':<22} {'area um2':>9} {'count':>6} {'leak nW':>9} {'area um2':>9}  library")
    for kind, master, tied_text, tied, best, best_text, cell_area, library in rows:
        lines.append(f"{kind:<8} {master:<22} {tied_text:<22} {tied:>9.1f} {best:>9.1f} {best_text:<22} "
                     f"{cell_area:>9.5f} {counts[kind]:>6} {counts[kind] * tied / 1000:>9.2f} "
                     f"{counts[kind] * cell_area:>9.3f}  {library}")
    for level, (value, cell_area) in sorted(ties.items()):
        master = plan.ties[level]
        lines.append(f"{'tie' + str(level):<8} {master:<22} {'':<22} {value:>9.1f} {value:>9.1f} {'':<22} "
                     f"{cell_area:>9.5f} {tie_counts[level]:>6} {tie_counts[level] * value / 1000:>9.2f} "
                     f"{tie_counts[level] * cell_area:>9.3f}  {os.path.basename(leakage[master]['file'])}")
    lines += ["", f"each type in every flavour at SS: leakage as tied (pW), and delay (ps, mean of rise and fall) "
                  f"from the pin named, at {args.slew} ps input slew and {args.load} fF load",
              f"{'type':<8} {'pin':<5}" + "".join(f"{name + ' pW':>10}{name + ' ps':>9}" for name, _ in FLAVOURS)]
    for kind, first, *values in flavours:
        text = ""
        for leak, delay in zip(values[0::2], values[1::2]):
            text += f"{leak:>10.1f}" if leak is not None else f"{'-':>10}"
            text += f"{delay:>9.1f}" if delay is not None else f"{'-':>9}"
        lines.append(f"{kind:<8} {first:<5}" + text)
    totals = ""
    for index, _ in enumerate(FLAVOURS):
        total = 0.0
        for kind, first, *values in flavours:
            master = plan.types[kind][0]
            own = per_type[kind][0] if master.startswith(REGISTERS) else values[2 * index]
            total += counts[kind] * (own if own is not None else float("nan"))
        total += sum(tie_counts[level] * ties[level][0] for level in ties)
        totals += f"{total / 1000:>10.1f}{'':>9}"
    lines.append(f"{'plan nW':<14}" + totals + "  (registers as planned)")
    cells = sum(counts.values()) + sum(tie_counts.values())
    lines += ["",
              f"cells          {sum(counts.values())} spares and {sum(tie_counts.values())} tie cells, {cells} in all",
              f"leakage        {leak_pw / 1000:.2f} nW = {leak_mw:.5f} mW at SS, limit {args.leakage_max} mW",
              f"area           {area:.3f} um2 = {added:.3f}% of the core ({core_area:.0f} um2)",
              f"utilization    {args.utilization}% + {added:.3f}% = {args.utilization + added:.2f}%, "
              f"limit {args.utilization_max}%"]
    lines += [f"FAIL  {problem}" for problem in problems]
    if not problems:
        lines.append("PASS  leakage and utilization within their limits")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
