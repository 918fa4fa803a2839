include = "signoff/suir_mmu.limits.toml"
design = "designs/suir_mmu.json"

[files]
synth = "build/flow/suir_mmu/synth.v"
def = "build/flow/suir_mmu/final.def"
gds = "build/flow/suir_mmu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/suir_mmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/suir_mmu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
