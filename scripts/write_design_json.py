#!/usr/bin/env python3
"""Write designs/*.json from the RTL tree."""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

MACRO_MODELS = [
    "macros/fakeram_256x128.v",
    "macros/fakeram_256x64.v",
    "macros/fakeregfile_128x64.v",
    "macros/fakeregfile_32x46.v",
]

LEVEL_MACROS = {
    "mmu_bank": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
    "mmu_qm": ["fakeregfile_32x46"],
    "suir_mmu": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46", "mmu_bank", "mmu_qm"],
}


def rtl_files(*folders):
    # list the package first, then the shared wrappers, then each level
    files = ["rtl/lib/mmu_pkg.sv"]
    for path in sorted((ROOT / "rtl/lib").glob("*.sv")):
        name = path.relative_to(ROOT).as_posix()
        if name not in files:
            files.append(name)
    for folder in folders:
        # packages ahead of the modules that import them
        paths = sorted((ROOT / "rtl" / folder).glob("*.sv"))
        paths.sort(key=lambda path: not path.stem.endswith("_pkg"))
        for path in paths:
            files.append(path.relative_to(ROOT).as_posix())
    return files


def bench_files():
    files = []
    model = ROOT / "tb/mmu_ref_model.sv"
    if model.exists():
        files.append("tb/mmu_ref_model.sv")
    for path in sorted((ROOT / "tb").glob("*.sv")):
        name = path.relative_to(ROOT).as_posix()
        if name not in files and not name.endswith("suir_mmu_tb.sv"):
            files.append(name)
    files.append("tb/suir_mmu_tb.sv")
    return files


def bench_runs():
    # one plusargs entry per line of tb/runs.txt
    runs_file = ROOT / "tb/runs.txt"
    if not runs_file.exists():
        return []
    lines = runs_file.read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.startswith("#")]


def design(top, folders, sdc, bench_instance=None):
    rtl = rtl_files(*folders)
    entry = {
        "top": top,
        "files": rtl,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": top != "suir_mmu"},
        "bench": None,
        "spec": "doc/specification.rst",
        "model": "tb/mmu_ref_model.sv",
        "macros": LEVEL_MACROS[top],
        "platform": "asap7",
        "flow": {"config": f"flow/{top}/config.mk", "sdc": sdc},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if top == "suir_mmu":
        entry["clocks"].append({"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0})
        entry["more_resets"] = [{"port": "ring_rst_n", "active": "low", "sync": False}]
    bench = {
        "top": "suir_mmu_tb",
        "files": bench_files(),
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": bench_runs(),
    }
    if bench_instance:
        # a partition is tested where it stands, by the top-level bench
        others = [name for name in rtl_files("bank", "qm", "top") if name not in rtl]
        bench["files"] = others + MACRO_MODELS + bench["files"]
        bench["instance"] = bench_instance
    else:
        bench["files"] = MACRO_MODELS + bench["files"]
    entry["bench"] = bench
    return entry


def main():
    levels = {
        "mmu_bank": design("mmu_bank", ["bank"], ["constraints/mmu_bank_func.sdc"], "dut.u_bank0"),
        "mmu_qm": design("mmu_qm", ["qm"], ["constraints/mmu_qm_func.sdc"], "dut.u_qm"),
        "suir_mmu": design("suir_mmu", ["bank", "qm", "top"], ["constraints/suir_mmu_func.sdc"]),
    }
    for name, entry in levels.items():
        target = ROOT / "designs" / f"{name}.json"
        text = json.dumps(entry, indent=2) + "\n"
        if "--check" in sys.argv:
            if not target.exists() or target.read_text() != text:
                print(f"designs/{name}.json is out of date")
                sys.exit(1)
            continue
        target.write_text(text)
        print(f"wrote designs/{name}.json")


if __name__ == "__main__":
    main()
