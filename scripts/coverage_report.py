#!/usr/bin/env python3
"""Line and branch coverage of the RTL by folder."""

import argparse
import collections
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FOLDERS = ("rtl/top", "rtl/qm", "rtl/bank", "rtl/lib")

# Kinds of coverage point, by the comment that each point carries. A block
# gives lines, every other kind is one arm of an if, a case or a ?:.
LINE_KINDS = {"block"}
BRANCH_KINDS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}

# Uncovered items that no input can reach. Each entry names the file, a
# part of the source line and the kind ("line" or "branch"), and must match
# at least one uncovered item, so that a stale entry fails the report.
EXCLUSIONS = [
]

POINT_LINE = re.compile(r"^C '(?P<key>.*)' (?P<count>\d+)$")


class CoverageError(Exception):
    pass


def read_points(path):
    # read the merged data, one point per line
    text = pathlib.Path(path).read_text(encoding="latin-1")
    lines = text.splitlines()
    if not lines or lines[0].strip() != "# SystemC::Coverage-3":
        raise CoverageError(f"{path}: not a coverage data file (no SystemC::Coverage-3 header)")

    points = collections.defaultdict(int)
    for number, raw in enumerate(lines[1:], start=2):
        if not raw.strip() or raw.startswith("#"):
            continue
        match = POINT_LINE.match(raw)
        if not match:
            raise CoverageError(f"{path}:{number}: cannot read this line")
        fields = {}
        for part in match["key"].split("\001")[1:]:
            name, _, value = part.partition("\002")
            fields[name] = value
        for name in ("f", "l", "n", "t", "o"):
            if name not in fields:
                raise CoverageError(f"{path}:{number}: point without the field '{name}'")
        if not fields["f"].startswith("rtl/"):
            continue
        kind = fields["o"]
        if kind not in LINE_KINDS | BRANCH_KINDS:
            raise CoverageError(f"{path}:{number}: unknown kind of point '{kind}'")

        # count every instance of a module as one
        key = (fields["f"], int(fields["l"]), int(fields["n"]), kind, fields.get("S", ""))
        points[key] += int(match["count"])

    if not points:
        raise CoverageError(f"{path}: no coverage point in the RTL")
    return points


def span_lines(span):
    for part in span.split(","):
        first, _, last = part.partition("-")
        yield from range(int(first), int(last or first) + 1)


def measure(points):
    # a line is covered when any point that spans it was reached
    lines = {}
    branches = {}
    for (file, line, column, kind, span), count in points.items():
        if kind in BRANCH_KINDS:
            branches[(file, line, column, kind)] = count
        elif not span:
            span = str(line)
        for number in span_lines(span) if span else ():
            lines[(file, number)] = max(lines.get((file, number), 0), count)
    return lines, branches


def source_line(file, number):
    try:
        return (ROOT / file).read_text().splitlines()[number - 1].strip()
    except (OSError, IndexError):
        return ""


def apply_exclusions(lines, branches):
    # drop what the list names, and fail on an entry that names nothing
    excluded = []
    for file, text, kind, reason in EXCLUSIONS:
        table = lines if kind == "line" else branches
        hits = [key for key, count in table.items()
                if count == 0 and key[0] == file and text in source_line(file, key[1])]
        if not hits:
            raise CoverageError(f"exclusion matches no uncovered {kind}: {file}: {text}")
        for key in hits:
            del table[key]
            excluded.append((kind, key, reason))
    return excluded


def folder_of(file):
    return "/".join(file.split("/")[:2])


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="merged coverage data")
    parser.add_argument("--title", default="RTL")
    parser.add_argument("--minimum", type=float, help="fail below this percentage of lines or branches")
    parser.add_argument("--uncovered", help="write the uncovered lines and branches here")
    args = parser.parse_args()

    print(f"coverage: reading {args.data}", file=sys.stderr)
    try:
        points = read_points(args.data)
        lines, branches = measure(points)
        excluded = apply_exclusions(lines, branches)
    except (OSError, CoverageError, ValueError) as error:
        print(f"coverage: error: {error}", file=sys.stderr)
        return 2
    print(f"coverage: {len(points)} points, {len(lines)} lines, {len(branches)} branches", file=sys.stderr)

    # sum up by folder and in all
    totals = collections.defaultdict(lambda: [0, 0, 0, 0])
    for (file, _), count in lines.items():
        for name in (folder_of(file), "all"):
            totals[name][0] += count > 0
            totals[name][1] += 1
    for (file, *_), count in branches.items():
        for name in (folder_of(file), "all"):
            totals[name][2] += count > 0
            totals[name][3] += 1

    # print the table
    names = [name for name in FOLDERS if name in totals]
    names += sorted(name for name in totals if name not in FOLDERS and name != "all") + ["all"]
    print(f"Coverage of the RTL, {args.title}")
    print(f"{'Folder':<10}  {'Lines':<18}  {'Branches':<18}")
    for name in names:
        line_hit, line_total, branch_hit, branch_total = totals[name]
        print(f"{name:<10}  {line_hit:>5}/{line_total:<5} {percent(line_hit, line_total):5.1f}%"
              f"  {branch_hit:>5}/{branch_total:<5} {percent(branch_hit, branch_total):5.1f}%")
    excluded_lines = sum(kind == "line" for kind, *_ in excluded)
    print(f"Excluded: {excluded_lines} lines, {len(excluded) - excluded_lines} branches")
    for kind, key, reason in excluded:
        print(f"  {key[0]}:{key[1]} {kind}: {reason}")

    # list what was not reached
    if args.uncovered:
        with open(args.uncovered, "w") as listing:
            for (file, number), count in sorted(lines.items()):
                if count == 0:
                    listing.write(f"{file}:{number} line: {source_line(file, number)}\n")
            for (file, number, _, kind), count in sorted(branches.items()):
                if count == 0:
                    listing.write(f"{file}:{number} branch {kind}: {source_line(file, number)}\n")

    # hold the total to the minimum
    line_rate = percent(totals["all"][0], totals["all"][1])
    branch_rate = percent(totals["all"][2], totals["all"][3])
    if args.minimum is None:
        return 0
    if line_rate < args.minimum or branch_rate < args.minimum:
        print(f"COVERAGE FAIL: lines {line_rate:.1f}%, branches {branch_rate:.1f}%, "
              f"{args.minimum:g}% needed")
        return 1
    print(f"COVERAGE PASS: lines {line_rate:.1f}%, branches {branch_rate:.1f}%, {args.minimum:g}% needed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
