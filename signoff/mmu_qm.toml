include = "signoff/mmu_qm.limits.toml"
design = "designs/mmu_qm.json"

# The constraint audit of a full-size level ran past 60 minutes while other
# runs shared the machine, so every time-out is doubled.
patience = 2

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

# Inputs that the QM does not read
[[allow]]
what = "unread_input"
names = ["cfg_class_factor[18]", "cfg_class_factor[19]", "cfg_class_factor[20]", "cfg_class_factor[21]",
  "cfg_class_factor[22]", "cfg_class_factor[23]", "cfg_class_factor[24]", "cfg_class_factor[25]",
  "cfg_class_factor[26]", "cfg_class_factor[27]", "cfg_class_factor[28]", "cfg_class_factor[29]",
  "cfg_class_factor[30]", "cfg_class_factor[31]", "cfg_class_factor[32]", "cfg_class_factor[33]",
  "cfg_class_factor[34]", "cfg_class_factor[35]"]
reason = "the factors of classes 6 to 11 are kept in the ring registers but no queue has those classes at 48 queues"

[[allow]]
what = "unread_input"
names = ["alloc_valid", "lr_valid"]
reason = "a descriptor always comes with its bank's allocation and a link return arrives at a fixed cycle after its read, so the QM reads neither valid; its simulation assertions check both"

[[allow]]
what = "unread_input"
names = ["desc0_sop", "desc1_sop"]
reason = "the QM assembles packets from the end-of-packet flag alone; the start flag is carried to keep the descriptor format of the ingress"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the QM has no asynchronous reset or clock mux for test mode to hold, and its clock gates open in shift by scan_en; the port keeps the partitions' pin lists alike"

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
