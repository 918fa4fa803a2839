include = "signoff/mmu_qm.limits.toml"
design = "build/eco/eco_a/designs/mmu_qm.json"

# As at the base revision: the constraint audit of the queue manager ran
# past the 60-minute time-out (signoff-eco_a-3), and the top's DRC takes
# about 95 minutes, so every time-out is doubled.
patience = 2

# Revision eco_a of the queue manager: the base RTL and testbenches with the
# patches of eco/eco_a applied by 'make eco-sources'

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved_or_resized"
value = "cells_moved + cells_resized"
max = 400

# Partition pins, as in the base revision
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

# The patched unit testbench of the QM
[[extra_bench]]
top = "mmu_qm_tb"
files = ["build/eco/eco_a/tests/unit/mmu_qm_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

# Layout of the ECO revision: the resynthesized netlist of the patched RTL and
# the routed database after the ECO script
[files]
synth = "build/eco-flow/eco_a/synth.v"
def = "build/eco-flow/eco_a/final.def"
gds = "build/eco-flow/eco_a/final.gds"

# The ECO starts from a copy of the base revision's routed database, whose DEF
# is written beside it
[frozen]
start = "build/eco-flow/eco_a/start.def"
keep = ["pins", "outline", "clock_tree"]
except = ["u_admission.admission_free[12]$_SDFF_PP0_"]
reason = "ECO A narrows admission_free to the 12 bits of free_total, so its carry register leaves the clock tree and its scan chain"
