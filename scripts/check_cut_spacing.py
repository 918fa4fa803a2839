#!/usr/bin/env python3
"""Measure the spacing between the cuts of each upper via layer over the whole layout.

Sign-off's DRC deck reads a sample of a large die's windows only. This check
reads every cut of the layers below, in every cell of the hierarchy, and
measures each pair of cuts by the Euclidean distance between their
rectangles: along the axis where their projections overlap, corner to corner
where they do not. It shares no code with the deck and finds each pair from
the cuts' coordinates alone, short cuts and cut bars included.

Minimum spacing between two cuts, in nm, as the rules V4.S.1-2-3 to V9.S.1-2
of the ASAP7 platform's KLayout deck state them:
  V4, V5: 33    V6, V7: 45    V8, V9: 57
V1 to V3 have rules that depend on the metal end caps around the cuts, and
are not measured here.

Usage: check_cut_spacing.py LAYOUT.gds [--layers V4,V5,...] [--report FILE]

Cuts that touch or overlap are one cut. A cut that is not a rectangle is
measured by its bounding box and reported. The check fails (exit 1) on any
pair closer than the rule, and exits 2 if it cannot read the layout or finds
no cut at all on a layer.
"""
import argparse
import math
import sys
from collections import defaultdict

import klayout.db as kdb

# GDS layer of each cut layer, in the kit's layer map, and its minimum spacing in nm
CUT_LAYERS = {
    "V4": ((45, 0), 33),
    "V5": ((55, 0), 33),
    "V6": ((65, 0), 45),
    "V7": ((75, 0), 45),
    "V8": ((85, 0), 57),
    "V9": ((95, 0), 57),
}


def cut_boxes(layout, top, gds_layer):
    """Every cut of the layer in the whole hierarchy, merged, as (x0, y0, x1, y1) in database units."""
    index = layout.find_layer(*gds_layer)
    if index is None:
        return [], 0
    region = kdb.Region(top.begin_shapes_rec(index))
    region.merged_semantics = True
    boxes = []
    odd = 0
    for polygon in region.each_merged():
        if not polygon.is_box():
            odd += 1
        box = polygon.bbox()
        boxes.append((box.left, box.bottom, box.right, box.top))
    return boxes, odd


def distance(a, b):
    """Euclidean distance between two rectangles; 0 where they touch or overlap."""
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return math.hypot(dx, dy)


def close_pairs(boxes, limit):
    """Pairs of rectangles closer than limit, found through a grid of buckets of the limit's size and more."""
    size = max(int(limit), 1) * 4
    buckets = defaultdict(list)
    for index, box in enumerate(boxes):
        for gx in range((box[0] - limit) // size, (box[2] + limit) // size + 1):
            for gy in range((box[1] - limit) // size, (box[3] + limit) // size + 1):
                buckets[(gx, gy)].append(index)
    pairs = {}
    for members in buckets.values():
        if len(members) < 2:
            continue
        for i, first in enumerate(members):
            for second in members[i + 1:]:
                key = (min(first, second), max(first, second))
                if key in pairs:
                    continue
                gap = distance(boxes[first], boxes[second])
                if 0 < gap < limit:
                    pairs[key] = gap
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--layers", default=",".join(CUT_LAYERS))
    parser.add_argument("--report")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print("cut spacing: FAIL, cannot read %s: %s" % (args.gds, error))
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print("cut spacing: FAIL, %s has %d top cells" % (args.gds, len(tops)))
        return 2
    top = tops[0]
    dbu_nm = layout.dbu * 1000.0

    lines = []
    faults = 0
    empty = []
    for name in args.layers.split(","):
        if name not in CUT_LAYERS:
            print("cut spacing: FAIL, no rule for layer %s" % name)
            return 2
        gds_layer, rule_nm = CUT_LAYERS[name]
        boxes, odd = cut_boxes(layout, top, gds_layer)
        if not boxes:
            empty.append(name)
            continue
        limit = int(math.ceil(rule_nm / dbu_nm))
        pairs = close_pairs(boxes, limit)
        print("cut spacing: %s, %d cuts, %d not rectangular, %d pairs under %d nm"
              % (name, len(boxes), odd, len(pairs), rule_nm))
        for (first, second), gap in sorted(pairs.items(), key=lambda item: (boxes[item[0][0]][0], boxes[item[0][0]][1])):
            a, b = boxes[first], boxes[second]
            lines.append("%s %.1f nm: (%.3f, %.3f; %.3f, %.3f) to (%.3f, %.3f; %.3f, %.3f) um"
                         % (name, gap * dbu_nm, *(v * layout.dbu for v in a), *(v * layout.dbu for v in b)))
        faults += len(pairs)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + ("\n" if lines else ""))
    for line in lines[:20]:
        print("  " + line)
    if len(lines) > 20:
        print("  ... %d more in the report" % (len(lines) - 20))
    if empty:
        print("cut spacing: FAIL, no cuts on %s in %s" % (", ".join(empty), args.gds))
        return 2
    if faults:
        print("cut spacing: FAIL, %d pairs of cuts under the minimum spacing" % faults)
        return 1
    print("cut spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
