include = "signoff/mmu_qm.limits.toml"
design = "designs/mmu_qm.json"

[files]
synth = "build/flow/mmu_qm/synth.v"
def = "build/flow/mmu_qm/final.def"
gds = "build/flow/mmu_qm/final.gds"

# Partition pins: every input is registered at its first flop and every output
# comes from a flop, so each side of a crossing keeps 250 ps of the period.
[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/mmu_qm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu_qm_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# The QM's own testbench drives its ports directly with models of the banks'
# link memory and of the arbiter, where the top-level bench cannot reach
[[extra_bench]]
top = "mmu_qm_tb"
files = ["tests/unit/mmu_qm_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
