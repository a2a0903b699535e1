#!/usr/bin/env python3
# ============================================================================
# worst_paths.py    Worst paths of sign-off timing reports
# ============================================================================

import argparse
import re
import sys


def paths_of(report):
    text = open(report).read()
    blocks = text.split("Startpoint:")[1:]
    if not blocks:
        sys.exit(f"worst paths: no path in {report}")
    paths = []
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint:\s+(\S+)", block)
        group = re.search(r"Path Group:\s+(.+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack):
            sys.exit(f"worst paths: unparsed path from {start} in {report}")
        paths.append((float(slack.group(1)), start, end.group(1), group.group(1).strip()))
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    print(f"{'Slack (ps)':>10}  {'Group':<12}  Startpoint -> Endpoint")
    for slack, start, end, group in paths_of(args.report)[:args.count]:
        print(f"{slack * 1000:10.1f}  {group:<12}  {start} -> {end}")


if __name__ == "__main__":
    main()
