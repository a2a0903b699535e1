#!/usr/bin/env python3
# ============================================================================
# eco_design.py    Design description of the patched copy
# ============================================================================
"""Writes design.json for the copy that the ECO patch was applied to.

The RTL, bench and model paths point into the copy. The specification and
the flow settings stay those of the checkout.
"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    def moved(path):
        return f"{args.prefix}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
