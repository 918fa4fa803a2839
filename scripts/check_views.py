#!/usr/bin/env python3
"""Hand-off views of one level"""

import gzip
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")


def expected(level):
    names = [f"{level}.gds", f"{level}.lef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}.v", f"{level}.spef", f"{level}_func.sdc", f"{level}_shift.sdc"]
    return names


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size)


def text(path):
    return path.read_text(errors="replace")


# Each check returns a fault, or None when the file is what its name says
def check_gds(path, level):
    # A GDS stream opens with a HEADER record: length 6, type 0x00, data type 0x02
    if head(path, 4) != b"\x00\x06\x00\x02":
        return "no GDS header record"

    # Look for the level's STRNAME record, its name padded to an even length
    name = level.encode()
    name += b"\x00" * (len(name) % 2)
    record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
    tail = b""
    with open(path, "rb") as handle:
        while chunk := handle.read(1 << 24):
            if record in tail + chunk:
                return None
            tail = chunk[-len(record):]
    return f"no structure named {level}"


def check_lef(path, level):
    if not re.search(rf"^MACRO {level}\s*$", text(path), re.M):
        return f"no MACRO {level}"
    return None


def check_lib(path, level):
    if not re.search(rf'^\s*cell \("?{level}"?\)', text(path), re.M):
        return f"no cell {level}"
    return None


def check_netlist(path, level):
    if not re.search(rf"^module {level}\b", text(path), re.M):
        return f"no module {level}"
    return None


def check_spef(path, level):
    start = head(path).decode(errors="replace")
    if not start.startswith("*SPEF"):
        return "no *SPEF header"
    if not re.search(rf'^\*DESIGN "?{level}"?\s*$', start, re.M):
        return f"design is not {level}"
    return None


def check_sdc(path, level):
    if "create_clock" not in text(path):
        return "no create_clock"
    return None


CHECKS = {".gds": check_gds, ".lef": check_lef, ".lib": check_lib, ".v": check_netlist,
          ".spef": check_spef, ".sdc": check_sdc}


# Insertion delay of each clock pin of a timing view, rise, at the first
# input transition of its table
def insertion(path):
    found = {}
    body = text(path)
    templates = dict(re.findall(r'lu_table_template\((\w+)\)\s*{[^}]*?index_1\("([^",]*)', body))
    for pin, block in re.findall(r'pin\("(\w+)"\)\s*{(.*?)\n    }', body, re.S):
        if "clock : true" not in block:
            continue
        for kind in ("min", "max"):
            match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*{{\s*values\(\"([-\d.]+)",
                              block)
            if match:
                found.setdefault(pin, {})[kind] = (float(match.group(2)), templates.get(match.group(1), "?"))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_views.py FOLDER LEVEL")
    folder = Path(sys.argv[1])
    level = sys.argv[2]
    faults = 0
    print(f"views: checking {level} in {folder}")
    for name in expected(level):
        path = folder / name
        if not path.exists():
            print(f"  FAIL {name}: missing")
            faults += 1
            continue
        size = path.stat().st_size
        if size == 0:
            print(f"  FAIL {name}: empty")
            faults += 1
            continue
        fault = CHECKS[path.suffix](path, level)
        if fault:
            print(f"  FAIL {name}: {fault}")
            faults += 1
            continue
        shown = f"{size / 1e6:.1f} MB" if size >= 1e6 else f"{size / 1e3:.1f} kB"
        print(f"  ok   {name} ({shown})")
        if path.suffix == ".lib":
            for pin, kinds in sorted(insertion(path).items()):
                if "min" in kinds and "max" in kinds:
                    print(f"       {pin} insertion {kinds['min'][0]:.1f} to {kinds['max'][0]:.1f} ps "
                          f"at {kinds['min'][1]} ps input transition")
    if faults:
        print(f"views: FAIL, {faults} of {len(expected(level))} views of {level} missing or wrong")
        return 1
    print(f"views: PASS, all {len(expected(level))} views of {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
