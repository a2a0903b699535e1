# ============================================================================
# hold_by_stage.py    Stage that inserted each hold buffer
# ============================================================================

import argparse
import sys
from pathlib import Path

from vt_by_stage import ORDER, Unreadable, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder of the stage DEF files")
    parser.add_argument("--extra", action="append", default=[], help="NAME=DEF of a later database")
    parser.add_argument("--map", required=True, help="output: hold buffer, stage that inserted it")
    args = parser.parse_args()

    build = Path(args.build)
    stages = [(stage, build / f"{stage}.def") for stage in ORDER]
    stages += [tuple(entry.split("=", 1)) for entry in args.extra]

    born = {}
    previous = set()
    print(f"{'stage':16} {'hold':>6} {'new':>5} {'gone':>5}")
    for stage, path in stages:
        cells = components(Path(path))
        holds = {name for name in cells if name.startswith("hold")}
        for name in holds - previous:
            born[name] = stage
        for name in previous - holds:
            born.pop(name, None)
        print(f"{stage:16} {len(holds):6d} {len(holds - previous):5d} {len(previous - holds):5d}")
        previous = holds

    with open(args.map, "w") as handle:
        for name in sorted(born):
            handle.write(f"{name} {born[name]}\n")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, ValueError) as problem:
        print(f"hold_by_stage: {problem}", file=sys.stderr)
        sys.exit(1)
