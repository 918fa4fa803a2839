#!/usr/bin/env python3
"""Write the design descriptions of a patched copy of the sources."""

import json
import os
import pathlib
import sys

import write_design_json

ROOT = pathlib.Path(__file__).resolve().parent.parent


def prefixed(copy, name):
    # name a file of the copy from the project's root
    return (copy / name).relative_to(ROOT).as_posix()


def main():
    if len(sys.argv) != 2:
        print("usage: eco_designs.py COPY")
        sys.exit(2)
    # keep a build folder that is a link under the project's root
    copy = pathlib.Path(os.path.abspath(sys.argv[1]))
    if not (copy / "rtl").is_dir():
        print(f"{copy} holds no rtl folder")
        sys.exit(1)

    # Read the copy's tree as the base descriptions read the project's
    write_design_json.ROOT = copy
    levels = {
        "mmu_bank": write_design_json.design("mmu_bank", ["bank"], ["constraints/mmu_bank_func.sdc"], "dut.u_bank0"),
        "mmu_qm": write_design_json.design("mmu_qm", ["qm"], ["constraints/mmu_qm_func.sdc"], "dut.u_qm"),
        "suir_mmu": write_design_json.design("suir_mmu", ["bank", "qm", "top"], ["constraints/suir_mmu_func.sdc"]),
    }

    # Point the sources, the bench and the model at the copy; the specification, the constraints and the
    # flow stay the project's
    folder = copy / "designs"
    folder.mkdir(exist_ok=True)
    for name, entry in levels.items():
        entry["files"] = [prefixed(copy, path) for path in entry["files"]]
        entry["bench"]["files"] = [prefixed(copy, path) for path in entry["bench"]["files"]]
        entry["model"] = prefixed(copy, entry["model"])
        target = folder / f"{name}.json"
        target.write_text(json.dumps(entry, indent=2) + "\n")
        print(f"wrote {target.relative_to(ROOT).as_posix()}")


if __name__ == "__main__":
    main()
