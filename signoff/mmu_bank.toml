include = "signoff/mmu_bank.limits.toml"
design = "designs/mmu_bank.json"

[files]
synth = "build/flow/mmu_bank/synth.v"
def = "build/flow/mmu_bank/final.def"
gds = "build/flow/mmu_bank/final.gds"

# Partition pins: every input is registered at its first flop and every output
# comes from a flop, so each side of a crossing keeps 250 ps of the period.
[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.04, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The top holds every bank input for 40 ps, as the constraints derive, and
# times the crossing on the bank's views.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 7.5]
output_ns = [0.0, 7.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/mmu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu_bank_shift.sdc"]

# Inputs that the bank does not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no asynchronous reset or clock mux for test mode to hold, and its clock gates open in shift by scan_en; the port keeps the partitions' pin lists alike"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# The bank's own testbench drives its ports directly, where the top-level
# bench cannot reach: every single-bit error position, link-write queue
# order and free-list counts
[[extra_bench]]
top = "mmu_bank_tb"
files = ["tests/unit/mmu_bank_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
