#!/usr/bin/env python3
"""Threshold flavours of each level's cells"""

import argparse
import re
import sys

FLAVOURS = ("R", "L", "SL")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                    macro = None
    return sizes


def count(netlist, sizes):
    cells = {flavour: 0 for flavour in FLAVOURS}
    area = {flavour: 0.0 for flavour in FLAVOURS}
    others = {}
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            flavour = FLAVOUR.search(master)
            if not flavour:
                others[master] = others.get(master, 0) + 1
                continue
            if master not in sizes:
                raise ValueError(f"{master} is in no LEF given")
            cells[flavour.group(1)] += 1
            area[flavour.group(1)] += sizes[master]
    return cells, area, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the areas")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share, percent")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST")
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    failed = []
    for entry in options.levels:
        level, netlist = entry.split("=", 1)
        print(f"vt {level}: {netlist}")
        try:
            cells, area, others = count(netlist, sizes)
        except (OSError, ValueError) as error:
            print(f"vt {level}: FAIL, {error}")
            failed.append(level)
            continue
        total = sum(cells.values())
        total_area = sum(area.values())
        if not total:
            print(f"vt {level}: FAIL, no standard cell found")
            failed.append(level)
            continue
        for flavour in FLAVOURS:
            print(f"vt {level}: {NAMES[flavour]:5} {cells[flavour]:8,d} cells {100.0 * cells[flavour] / total:6.2f} %,"
                  f" {area[flavour]:10.1f} um2 {100.0 * area[flavour] / total_area:6.2f} %")
        if others:
            listed = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
            print(f"vt {level}: not counted (macros and partitions): {listed}")
        share = 100.0 * cells["SL"] / total
        area_share = 100.0 * area["SL"] / total_area
        verdict = "PASS" if share <= options.limit and area_share <= options.limit else "FAIL"
        print(f"vt {level}: {verdict}, SLVT {share:.2f} % of {total:,d} cells and {area_share:.2f} % of"
              f" {total_area:.1f} um2 (limit {options.limit:g} %)")
        if verdict == "FAIL":
            failed.append(level)

    if failed:
        print(f"vt: FAIL ({', '.join(failed)})")
        return 1
    print("vt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
