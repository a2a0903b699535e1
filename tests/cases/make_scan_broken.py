#!/usr/bin/env python3
# ============================================================================
# make_scan_broken.py    Netlist with one scan chain broken
# ============================================================================

import argparse
import re
import sys


def chain_ends(report, chain):
    with open(report) as handle:
        for line in handle.read().splitlines()[1:]:
            fields = line.split()
            if len(fields) == 5 and fields[0] == str(chain):
                return fields[3].replace("\\", ""), fields[4].replace("\\", "")
    sys.exit(f"chain {chain} is not in {report}")


def rewire(text, instance, pin):
    # Ties one pin of one instance low; the instance name is escaped in the
    # netlist and ends at a blank
    pattern = re.compile(r"(\\" + re.escape(instance) + r"\s+\([^;]*?\." + pin + r"\()([^)]*)(\))", re.S)
    changed, count = pattern.subn(r"\g<1>1'b0\3", text)
    if count != 1:
        sys.exit(f"{count} matches for {instance}.{pin}")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--defect", choices=["cut", "hold"], required=True,
                        help="cut: first flop's scan input tied low; hold: last flop's shift enable tied low")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    first, last = chain_ends(arguments.chains, arguments.chain)
    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.defect == "cut":
        text = rewire(text, first, "SI")
    else:
        text = rewire(text, last, "SE")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"chain {arguments.chain}: {arguments.defect} at {first if arguments.defect == 'cut' else last}")


if __name__ == "__main__":
    main()
