#!/usr/bin/env python3
# ============================================================================
# handoff_views.py    Hand-off constraints of each mode
# ============================================================================

import argparse
import os
import re
import sys

EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_clock_groups", "set_disable_timing")
HELPER_WORDS = ("source", "at_mean_arrival", "mean_clock_arrival", "clock_arrival")


# ============================================================================
# Hand-off constraints
# ============================================================================

# Comment paragraphs of the source that stand above an exception, with the
# exception's own lines
def exception_reasons(path):
    reasons = []
    with open(path) as handle:
        paragraphs = handle.read().split("\n\n")
    for paragraph in paragraphs:
        lines = paragraph.strip().splitlines()
        comments = [line.lstrip("# ").rstrip() for line in lines
                    if line.startswith("#") and not re.match(r"#\s*=+$", line)]
        code = [line.strip() for line in lines if not line.startswith("#") and line.strip()]
        exceptions = [line for line in code if line.split()[0] in EXCEPTIONS]
        if exceptions:
            reasons.append((comments, exceptions))
    return reasons


def write_sdc(args):
    with open(args.written) as handle:
        body = handle.read()
    title = "?"
    with open(args.source) as handle:
        for line in handle:
            match = re.match(r"#\s+\S+\.sdc\s+(.+)$", line)
            if match:
                title = match.group(1).strip()
                break

    # The hand-off set stands alone, so no helper may survive in it
    leftovers = [line for line in body.splitlines()
                 if not line.startswith("#") and any(re.search(rf"\b{word}\b", line) for word in HELPER_WORDS)]
    if leftovers:
        print(f"FAIL  stands alone     {args.out} would keep '{leftovers[0][:100]}'")
        return 1
    if "-reference_pin" not in body:
        print(f"FAIL  resolved         {args.written} names no reference register, so its clock trees were not used")
        return 1

    rule = "# " + "=" * 76
    name = os.path.basename(args.out)
    lines = [rule, f"# {name:<12}{title}, resolved on the routed block", rule, ""]
    lines += [f"# Written by make handoff, run {args.run}, commit {args.commit}, from the",
              f"# {args.mode} mode source ({title}).",
              f"# The source was read on the routed block at {args.corner} with the clock trees",
              "# built, clocks propagated and the block's extracted parasitics, and",
              "# written back by the timer. Each port budget names the register that",
              "# the source chose as its clock reference, so the file sources nothing.", ""]
    lines += ["# Reasons of the exceptions, as the source gives them", "#"]
    for comments, exceptions in exception_reasons(args.source):
        lines += [f"#   {line}" for line in exceptions]
        lines += [f"#       {line}" for line in comments] + ["#"]
    lines += ["", body]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"constraints: {args.out} from {args.source}, {len(exception_reasons(args.source))} reasons kept")
    return 0


def main():
    parser = argparse.ArgumentParser(description="hand-off constraints")
    parser.add_argument("--design", default="marinera")
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="hand-off constraints from the timer's resolved set")
    for name in ("source", "written", "mode", "corner", "run", "commit", "out"):
        sdc.add_argument(f"--{name}", required=True)

    args = parser.parse_args()
    return write_sdc(args)


if __name__ == "__main__":
    sys.exit(main())
