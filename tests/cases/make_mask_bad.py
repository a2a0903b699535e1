#!/usr/bin/env python3
# ============================================================================
# make_mask_bad.py    Cuts a GDS and copies the cut with one shape added
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="cut of a GDS file, and a copy of the cut with one shape added")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--box", required=True, help="'X0 Y0 X1 Y1' of the cut in um")
    parser.add_argument("--layer", required=True, help="LAYER/DATATYPE of the added shape")
    parser.add_argument("--cut", required=True, help="GDS file of the cut")
    parser.add_argument("--out", required=True, help="GDS file of the cut with the shape")
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.gds)
    tops = source.top_cells()
    if len(tops) != 1:
        sys.exit(f"make_mask_bad: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    x0, y0, x1, y1 = (float(value) for value in args.box.split())
    clip = source.clip(top.cell_index(), db.DBox(x0, y0, x1, y1))

    # The cut keeps the top cell's name, with the hierarchy below it
    cut = db.Layout()
    cut.dbu = source.dbu
    cut.create_cell(top.name).copy_tree(source.cell(clip))
    cut.write(args.cut)

    # The shape goes on a free spot of the layer, so that the mask changes
    layer, datatype = (int(value) for value in args.layer.split("/"))
    cut_top = cut.top_cells()[0]
    index = cut.layer(layer, datatype)
    taken = db.Region(cut_top.begin_shapes_rec(index))
    width = round(0.5 / cut.dbu)
    height = round(0.1 / cut.dbu)
    frame = cut_top.bbox()
    for y in range(frame.bottom, frame.top - height, height * 4):
        for x in range(frame.left, frame.right - width, width * 2):
            shape = db.Box(x, y, x + width, y + height)
            if (taken & db.Region(shape)).is_empty():
                cut_top.shapes(index).insert(shape)
                cut.write(args.out)
                print(f"make_mask_bad: cut of {args.box} um, {len(list(cut.each_cell()))} cells; "
                      f"{args.layer} shape at ({x * cut.dbu:.3f}, {y * cut.dbu:.3f}) um added")
                return 0
    sys.exit(f"make_mask_bad: no free spot on {args.layer} in the cut")


if __name__ == "__main__":
    sys.exit(main())
