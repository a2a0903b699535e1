#!/usr/bin/env python3
# ============================================================================
# mask_diff.py    Masks changed between two GDS files
# ============================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class Unreadable(Exception):
    pass


# ============================================================================
# Layer names
# ============================================================================

# A .lyt names its layer properties file, which is read in its place
def read_names(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no layer properties file {path}")
    try:
        root = ElementTree.parse(path).getroot()
        if root.tag == "technology":
            properties = (root.findtext("layer-properties_file") or "").strip()
            if not properties:
                raise Unreadable(f"{path}: names no layer properties file")
            return read_names(os.path.join(os.path.dirname(path), properties))
    except ElementTree.ParseError as error:
        raise Unreadable(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(?:@\d+)?", (entry.findtext("source") or "").strip())
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise Unreadable(f"{path}: no named GDS layer")
    return names


def mask_of(names, key):
    return names[key].split()[0] if key in names else None


def label(names, key):
    return f"{names.get(key, 'unnamed')} ({key[0]}/{key[1]})"


# ============================================================================
# Layouts
# ============================================================================

def read_gds(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise Unreadable(f"{path}: no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops[:6])}), give --top")
    return tops[0]


# Flat counts from the hierarchy: each cell's shapes times its placements
# under the top cell
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count * instance.size()
    shapes = {}
    texts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        for index, count in placements.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if cell_shapes.is_empty():
                continue
            shapes[key] = shapes.get(key, 0) + cell_shapes.size() * count
            texts[key] = texts.get(key, 0) + sum(1 for _ in cell_shapes.each(db.Shapes.STexts)) * count
        shapes.setdefault(key, 0)
        texts.setdefault(key, 0)
    return shapes, texts


def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return index if index is not None and index >= 0 else None


# ============================================================================
# Comparison
# ============================================================================

# XOR of one layer, in um2, and the number of text positions held by one
# file alone. Texts are compared as 2 dbu markers at their positions, so a
# changed string at the same place is not seen.
def compare_layer(store, sides, key, has_texts):
    regions = []
    markers = []
    for layout, top in sides:
        index = layer_index(layout, key)
        if index is None:
            regions.append(None)
            markers.append(None)
            continue
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        markers.append(db.Texts(top.begin_shapes_rec(index), store).polygons(1) if has_texts else None)
    dbu = sides[0][0].dbu

    def xor(pair):
        first, second = pair
        if first is None and second is None:
            return None
        if first is None or second is None:
            return first if second is None else second
        return first ^ second

    area = xor(regions)
    moved = xor(markers)
    return (area.area() * dbu * dbu if area is not None else 0.0,
            moved.count() if moved is not None else 0,
            area is not None and not area.is_empty() or moved is not None and not moved.is_empty())


def parse_args():
    parser = argparse.ArgumentParser(description="masks changed between two GDS files of one top cell")
    parser.add_argument("--before", required=True, help="GDS file before the change")
    parser.add_argument("--after", required=True, help="GDS file after the change")
    parser.add_argument("--top", help="top cell, the single top cell of each file unless given")
    parser.add_argument("--layers", required=True, help="layer properties (.lyp) or technology (.lyt) of the kit")
    parser.add_argument("--report", help="file that receives the report as well")
    parser.add_argument("--allowed", help="masks that may change (such as 'M1 V1') or GDS layers (such as 19/0)")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def write(self):
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


# Exit 1 names a changed mask outside the allowed list. Anything that stops
# the comparison exits 2, so that a crash is never read as that verdict.
def main():
    args = parse_args()
    report = Report(args.report)
    try:
        status = compare(args, report.say)
    except Exception as problem:
        step = "read" if isinstance(problem, Unreadable) else "compare"
        report.say(f"FAIL  {step}: {type(problem).__name__}: {problem}")
        status = 2
    try:
        report.write()
    except OSError as problem:
        print(f"FAIL  report: {problem}")
        status = 2
    return status


def compare(args, say):
    start = time.time()
    names = read_names(args.layers)
    allowed = (args.allowed or "").split()
    masks = {name.split()[0] for name in names.values()}
    unknown = [word for word in allowed if word not in masks and not re.fullmatch(r"\d+/\d+", word)]
    if unknown:
        raise Unreadable(f"--allowed names no mask of {args.layers}: {' '.join(unknown)}")

    before = read_gds(args.before)
    after = read_gds(args.after)
    before_top = top_cell(before, args.before, args.top)
    after_top = top_cell(after, args.after, args.top)
    if before_top.name != after_top.name:
        raise Unreadable(f"no common top cell: {before_top.name} in {args.before}, {after_top.name} in {args.after}")
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Unreadable(f"database units differ: {before.dbu} and {after.dbu} um")
    before_shapes, before_texts = flat_counts(before, before_top)
    after_shapes, after_texts = flat_counts(after, after_top)
    read_time = time.time() - start

    # Report head
    say(f"Mask comparison of {before_top.name}, database unit {before.dbu:g} um, flattened from the top cell")
    say(f"Before  {args.before}")
    say(f"After   {args.after}")
    say(f"Names   {args.layers}")
    say()
    say(f"{'GDS':<8}  {'Mask':<18}  {'Shapes before':>13}  {'Shapes after':>12}  {'XOR um2':>12}  "
        f"{'Texts differ':>12}  Result")

    # One line per layer of either file
    store = db.DeepShapeStore()
    store.threads = args.threads
    sides = [(before, before_top), (after, after_top)]
    compare_start = time.time()
    changed = []
    same = []
    for key in sorted(set(before_shapes) | set(after_shapes)):
        area, moved, differs = compare_layer(store, sides, key, before_texts.get(key, 0) + after_texts.get(key, 0) > 0)
        if key not in before_shapes:
            result = "after only"
        elif key not in after_shapes:
            result = "before only"
        else:
            result = "changed" if differs else "same"
        (same if result == "same" else changed).append(key)
        counts = [f"{side[key]:>{width}}" if key in side else f"{'-':>{width}}"
                  for side, width in ((before_shapes, 13), (after_shapes, 12))]
        say(f"{key[0]}/{key[1]:<{7 - len(str(key[0]))}}  {names.get(key, 'unnamed'):<18}  {counts[0]}  {counts[1]}  "
            f"{area:>12.6f}  {moved:>12}  {result}")
    compare_time = time.time() - compare_start

    # Summary
    total = len(changed) + len(same)
    say()
    say(f"Changed: {len(changed)} of {total} layers" + (": " + ", ".join(label(names, key) for key in changed)
                                                        if changed else ""))
    say(f"Unchanged: {len(same)} of {total} layers" + (": " + ", ".join(label(names, key) for key in same)
                                                       if same else ""))
    say(f"Time: {read_time:.1f} s to read and count, {compare_time:.1f} s to compare on {args.threads} threads, "
        f"{time.time() - start:.1f} s in all")
    status = 0
    if args.allowed is not None:
        outside = [key for key in changed if mask_of(names, key) not in allowed and f"{key[0]}/{key[1]}" not in allowed]
        if outside:
            say(f"FAIL  allowed: {len(outside)} changed mask{'s' * (len(outside) != 1)} outside {' '.join(allowed)}: "
                + ", ".join(label(names, key) for key in outside))
            status = 1
        else:
            say(f"PASS  allowed: {len(changed)} changed mask{'s' * (len(changed) != 1)}, all in {' '.join(allowed)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
