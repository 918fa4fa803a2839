#!/usr/bin/env python3
"""Write a small layout whose cuts break the minimum spacing in known places.

The cut spacing check must find exactly the pairs that this script counts as
faults, on every layer that it measures, and none of the pairs drawn exactly
at the rule's distance or beyond. Some cuts sit in a subcell placed mirrored,
as the south banks are, and one V5 is a bar, as the grid's vias are.

Usage: bad_cuts.py OUT.gds
Prints the number of faulty pairs that it drew.
"""
import math
import sys

import klayout.db as kdb

RULES = {(45, 0): 33, (55, 0): 33, (65, 0): 45, (75, 0): 45, (85, 0): 57, (95, 0): 57}


def main():
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("BAD_CUTS")
    sub = layout.create_cell("PARTITION")
    nm = 4  # database units per nm
    faults = 0
    row = 0
    for gds_layer, rule in RULES.items():
        layer = layout.layer(*gds_layer)
        size = 24 if rule == 33 else (32 if rule == 45 else 40)
        # (dx, dy) of the second cut's corner from the first's, in nm, and whether it is a fault
        cases = [
            (size + rule - 1, 0), (size + rule, 0),            # side by side: 1 nm short, and exact
            (0, size + rule - 9), (0, size + rule + 3),        # stacked
            (size + 20, size + 20), (size + 24, size + 23),    # corner to corner
            (size + rule, size + 1),                           # corner, farther than the rule
        ]
        for number, (dx, dy) in enumerate(cases):
            x0 = (number * 2000 + 500) * nm
            y0 = row * 2000 * nm
            gap = math.hypot(max(0, dx - size), max(0, dy - size))
            first = kdb.Box(x0, y0, x0 + size * nm, y0 + size * nm)
            second = kdb.Box(x0 + dx * nm, y0 + dy * nm, x0 + (dx + size) * nm, y0 + (dy + size) * nm)
            if number % 3 == 0:
                # the first cut in a mirrored subcell placed at the same spot
                sub.shapes(layer).insert(kdb.Box(x0, -y0 - size * nm, x0 + size * nm, -y0))
            else:
                top.shapes(layer).insert(first)
            top.shapes(layer).insert(second)
            if 0 < gap < rule:
                faults += 1
        row += 1
    # A V5 bar, as the grid's, with a cut 30 nm beyond its short edge
    v5 = layout.layer(55, 0)
    y0 = row * 2000 * nm
    top.shapes(v5).insert(kdb.Box(0, y0, 24 * nm, y0 + 288 * nm))
    top.shapes(v5).insert(kdb.Box(0, y0 + 318 * nm, 24 * nm, y0 + 342 * nm))
    faults += 1
    # Two overlapping copies of one cut are one cut
    top.shapes(v5).insert(kdb.Box(4000 * nm, y0, 4024 * nm, y0 + 24 * nm))
    top.shapes(v5).insert(kdb.Box(4000 * nm, y0, 4024 * nm, y0 + 24 * nm))
    top.insert(kdb.CellInstArray(sub.cell_index(), kdb.Trans(kdb.Trans.M0, 0, 0)))
    layout.write(sys.argv[1])
    print(faults)


if __name__ == "__main__":
    main()
