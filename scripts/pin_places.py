#!/usr/bin/env python3
# ============================================================================
# pin_places.py    Signal pin places of an abstract, for the floorplan
# ============================================================================

import argparse
import gzip
import sys


def fail(message):
    print(f"pin_places: {message}")
    sys.exit(1)


def read_pins(path):
    opener = gzip.open if path.endswith(".gz") else open
    pins = {}
    order = []
    name = None
    use = None
    layer = None
    shapes = []
    in_port = False
    with opener(path, "rt") as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PIN" and name is None:
                name, use, layer, shapes = words[1], None, None, []
            elif name is None:
                continue
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port:
                if layer is None or len(words) != 5:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                shapes.append((layer, *(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) == 1:
                in_port = False
            elif words[0] == "END" and words[1] == name:
                if use not in ("POWER", "GROUND"):
                    distinct = sorted(set(shapes))
                    if len(distinct) != 1:
                        fail(f"{path}: pin {name} has {len(distinct)} shapes, not one")
                    pins[name] = distinct[0]
                    order.append(name)
                name = None
    if name is not None:
        fail(f"{path}: pin {name} is not closed")
    if not pins:
        fail(f"{path}: no signal pins")
    return order, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    order, pins = read_pins(args.lef)
    with open(args.out, "w") as out:
        out.write(f"# Signal pins of {args.lef}: name, layer, box in um\n")
        for name in order:
            layer, x0, y0, x1, y1 = pins[name]
            out.write(f"{name} {layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")
    print(f"pin_places: {len(order)} signal pins of {args.lef}")


if __name__ == "__main__":
    main()
