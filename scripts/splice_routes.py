#!/usr/bin/env python3
# ============================================================================
# splice_routes.py    Changed nets' routes into the patched layout
# ============================================================================
"""Writes the patched layout with the routes of the changed nets.

The scratch session routed only the changed nets. A net routed anew takes
the scratch route in place of its old one; a net that only gained pins keeps
its old route and gets the scratch branch added. Every other net and every
other section is copied unchanged.
"""

import argparse
import re
import sys

ROUTE_START = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")


def plain(name):
    return name.replace("\\", "")


def net_entries(path):
    """Yields ('text', line) outside NETS and ('net', name, text) inside it."""
    inside = False
    entry = []
    name = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                yield ("text", line)
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                if entry:
                    raise SystemExit(f"{path}: net {name} has no end")
                inside = False
                yield ("text", line)
                continue
            if not entry:
                match = re.match(r"^\s*-\s+(\S+)", line)
                if not match:
                    raise SystemExit(f"{path}: cannot read the NETS line {line.strip()}")
                name = plain(match.group(1))
            entry.append(line)
            if line.rstrip().endswith(";"):
                yield ("net", name, "".join(entry))
                entry = []


def split_route(text):
    """(head, route) where route holds the routing statements without the
    closing semicolon."""
    body = text.rstrip()
    if not body.endswith(";"):
        raise SystemExit(f"net entry without its end: {text[:80]}")
    body = body[:-1].rstrip()
    match = ROUTE_START.search(body)
    if not match:
        return body, ""
    head, route = body[:match.start()].rstrip(), body[match.start():]
    if re.search(r"\+\s+(?!ROUTED|FIXED|COVER|NOSHIELD|MASK|SHAPE|TAPER|RECT)", route):
        raise SystemExit(f"a property follows the routes of {text[:80]}")
    return head, route


def read_patch(path):
    text = open(path).read()
    lists = {}
    for name in ("metal_new_nets", "metal_full_nets", "metal_branch_nets"):
        match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"{path}: no list {name}")
        lists[name] = [re.findall(r"\{([^{}]*)\}", line)[0] for line in match.group(1).splitlines() if line.strip()]
    return set(lists["metal_new_nets"]) | set(lists["metal_full_nets"]), set(lists["metal_branch_nets"])


def route_points(route):
    """(layer, x, y) of every point of a DEF route, with * expanded."""
    points = []
    for statement in re.split(r"\bNEW\b|\+\s+ROUTED\b|\+\s+FIXED\b", route):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        last = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((layer, x, y))
            last = (x, y)
    return points


def join_branch(new, attach):
    """A branch ends on or next to one of its attach points, vertices of the
    old wires. Where it ends beside the nearest, a jog on that layer joins
    the two at the vertex, so that the net's path is one piece."""
    points = route_points(new)
    best = None
    for layer, x, y in attach:
        for lay, px, py in points:
            if lay == layer:
                gap = abs(px - x) + abs(py - y)
                if best is None or gap < best[0]:
                    best = (gap, layer, x, y, px, py)
    if best is None:
        raise SystemExit("the branch has no point on the layers of its attach points")
    gap, layer, x, y, px, py = best
    if gap == 0:
        return new, 0
    jog = ""
    if px != x:
        jog += f"\n      NEW {layer} ( {px} {py} ) ( {x} * )"
    if py != y:
        jog += f"\n      NEW {layer} ( {x} {py} ) ( * {y} )"
    return new + jog, gap


WIRE = re.compile(r"^(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)$")


def split_at_vertices(new, old):
    """A branch wire that runs over a vertex of the old wires is cut there,
    so that the two paths share the point."""
    vertices = set(route_points(old))
    old_wires = set()
    for statement in re.split(r"\s*\bNEW\b\s*", ROUTE_START.sub("", old, count=1).strip()):
        match = WIRE.match(statement.strip())
        if match:
            layer, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            old_wires.add((layer,) + tuple(sorted([(int(x1), int(y1)), (int(x2), int(y2))])))
    statements = re.split(r"\s*\bNEW\b\s*", ROUTE_START.sub("", new, count=1).strip())
    out = []
    cuts = 0
    for statement in statements:
        match = WIRE.match(statement.strip())
        if not match:
            out.append(statement.strip())
            continue
        layer, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        inner = sorted((abs(x - x1) + abs(y - y1), x, y) for lay, x, y in vertices
                       if lay == layer and (x, y) not in ((x1, y1), (x2, y2))
                       and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2))
        points = [(x1, y1)] + [(x, y) for _, x, y in inner] + [(x2, y2)]
        cuts += len(inner)
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if (layer,) + tuple(sorted([(ax, ay), (bx, by)])) in old_wires:
                continue
            out.append(f"{layer} ( {ax} {ay} ) ( {bx} {by} )")
    return "+ ROUTED " + "\n      NEW ".join(out), cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="layout with the new connections and the old routes")
    parser.add_argument("--routed", required=True, help="scratch layout with the changed nets routed")
    parser.add_argument("--patch", required=True, help="connections of the metal-only patch")
    parser.add_argument("--attach", required=True, help="attach points of the branches, from the scratch session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    full, branch = read_patch(args.patch)
    attach = {}
    for line in open(args.attach):
        words = line.split()
        if len(words) != 4:
            raise SystemExit(f"{args.attach}: cannot read {line.strip()}")
        attach.setdefault(plain(words[0]), []).append((words[1], int(words[2]), int(words[3])))
    if set(attach) != branch:
        raise SystemExit(f"{args.attach} gives attach points for other nets than the branches")
    wanted = full | branch
    routes = {}
    for item in net_entries(args.routed):
        if item[0] == "net" and item[1] in wanted:
            routes[item[1]] = split_route(item[2])[1]

    spliced = set()
    lines = []
    with open(args.out, "w") as out:
        for item in net_entries(args.patched):
            if item[0] == "text":
                out.write(item[1])
                continue
            _, name, text = item
            if name not in wanted:
                out.write(text)
                continue
            head, old = split_route(text)
            new = routes.get(name, "")
            pins = [pin for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    if not re.fullmatch(r"-?\d+|\*", pin[0])]
            if not new and len(pins) > 1:
                raise SystemExit(f"the scratch route has no wires for {name}, which has {len(pins)} pins")
            if not new:
                out.write(head + " ;\n")
                lines.append(f"{'unwired':7} {name}: {len(pins)} pin left, its old route removed")
                spliced.add(name)
                continue
            if name in branch:
                if not old:
                    raise SystemExit(f"net {name} gains pins but has no route to keep")
                new, gap = join_branch(new, attach[name])
                new, cuts = split_at_vertices(new, old)
                route = old + "\n      NEW " + ROUTE_START.sub("", new, count=1).lstrip()
                how = "branch" + (f", joined over {gap} dbu" if gap else "") + (f", cut at {cuts} old vertices" if cuts else "")
            else:
                route = new
                how = "anew"
            segments = len(re.findall(r"(?:ROUTED|NEW)\s", new))
            layers = sorted(set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", new)))
            lines.append(f"{how:7} {name}: {segments} wires and vias on {' '.join(layers)}")
            out.write(head + "\n      " + route + " ;\n")
            spliced.add(name)
    absent = sorted(wanted - spliced)
    if absent:
        raise SystemExit(f"the patched layout has no nets {' '.join(absent[:10])}")
    with open(args.report, "w") as out:
        out.write(f"# {len(spliced)} nets spliced: {len(spliced & full)} routed anew, {len(spliced & branch)} branches\n")
        out.write("\n".join(sorted(lines)) + "\n")
    print(f"splice: {len(spliced)} nets, {len(spliced & full)} routed anew, {len(spliced & branch)} branches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
