#!/usr/bin/env python3
# ============================================================================
# xcheck.py    Verdict of the four-state reset simulation
# ============================================================================

import argparse
import os
import re
import sys

CONTROL = ["xreq_ready", "xrsp_valid", "xrsp_last", "creq0_valid", "creq1_valid", "creq2_valid", "creq3_valid",
           "hreadyout", "hresp"]

OUTPUT = re.compile(r"^XCHECK OUTPUT (\w+) samples (\d+) unknown (\d+) last ([01xzXZ]+)$")
DATA   = re.compile(r"^XCHECK DATA (\w+) unknown_bits (\d+)$")
FIRST  = re.compile(r"^XCHECK UNKNOWN (\w+) (\S+) at ([\d.]+) ns, (\w+) edge$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--scan-out", choices=["judged", "skipped"], default="judged")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.log):
        fail(f"simulation log {arguments.log} is missing")
    with open(arguments.log) as handle:
        lines = [line.rstrip("\n") for line in handle]

    outputs = {}
    data    = {}
    first   = {}
    done    = False
    for line in lines:
        if match := OUTPUT.match(line):
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
        elif match := DATA.match(line):
            data[match.group(1)] = int(match.group(2))
        elif match := FIRST.match(line):
            first[match.group(1)] = f"{match.group(3)} ns"
        elif line.startswith("XCHECK DONE"):
            done = True
        elif line.startswith("XCHECK") and not line.startswith("XCHECK RELEASED"):
            fail(f"unparsed line '{line}'")

    if arguments.status != 0:
        fail(f"the simulation exited with status {arguments.status}")
    if not done:
        fail("the simulation did not reach its end (no XCHECK DONE line)")

    judged = CONTROL + (["scan_out"] if arguments.scan_out == "judged" else [])
    missing = [name for name in judged if name not in outputs]
    if missing:
        fail(f"no result for {', '.join(missing)}")

    print(f"{'output':<12} {'samples':>8} {'unknown':>8}  {'first unknown':<14} last value")
    unknown = []
    for name in judged:
        samples, count, last = outputs[name]
        if samples == 0:
            fail(f"{name} was never sampled")
        print(f"{name:<12} {samples:>8} {count:>8}  {first.get(name, '-'):<14} {last}")
        if count:
            unknown.append(name)
    if arguments.scan_out == "skipped":
        print("scan_out      not judged: in the netlist it shows the last flop of each chain")
    print()
    print("Data outputs, reported only (unknown bits at the end of the run):")
    for name, count in data.items():
        print(f"  {name:<12} {count}")
    print()

    if unknown:
        fail(f"unknown after reset: {', '.join(unknown)}")
    print(f"PASS  no control output unknown in {outputs[CONTROL[0]][0]} samples after the resets")


if __name__ == "__main__":
    main()
