include = "signoff/suir_mmu.limits.toml"
design = "designs/suir_mmu.json"

# The constraint audit of a full-size level ran past 60 minutes while other
# runs shared the machine, so every time-out is doubled.
patience = 2

[files]
synth = "build/flow/suir_mmu/synth.v"
def = "build/flow/suir_mmu/final.def"
gds = "build/flow/suir_mmu/final.gds"

# Clock and reset pins get the same driver as the data pins, and the scan
# ports are constrained in both modes.
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/suir_mmu_func.sdc"]
vars = { PARTITION_CORNERS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/suir_mmu_shift.sdc"]
vars = { PARTITION_CORNERS = "1" }

# Clock-domain crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage"]
reason = "the core reset pin is asynchronous; both of its edges pass a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.stage"]
reason = "the ring reset pin is asynchronous; both of its edges pass a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_arbiter.core_ready", "u_ring_registers.config_toggle", "u_ring_registers.snapshot_request", "u_snapshot_crossing.acknowledge"]
reason = "single-bit level and toggle signals between the core and the ring, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_registers.pushout_threshold", "u_ring_registers.inject", "u_ring_registers.class_factor"]
to = ["u_config_crossing.pushout_threshold", "u_config_crossing.inject", "u_config_crossing.class_factor"]
reason = "configuration words held in the ring registers are loaded into the core only when the synchronized update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_crossing.held_class_factor", "u_snapshot_crossing.held_free", "u_snapshot_crossing.held_reserved", "u_snapshot_crossing.held_threshold", "u_snapshot_crossing.held_counts"]
to = ["u_ring_node2.out_data", "u_ring_node3.out_data"]
reason = "the core loads the held registers only in the cycle after its synchronized request toggle changes, at most four clk cycles after the ring_clk edge at which the request flipped, and no reset reaches them; nodes 2 and 3 select them only while the request equals the synchronized acknowledge, the synchronized core_ready is high and a snapshot requested since core_ready rose has been acknowledged; a select meets a load only in the ring cycle after two SNAPSHOT writes in a row, which ends one ring period (10 ns) after the flip, and the paths are bounded to one core period, so the held registers have settled at every ring_clk edge that takes them"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank0.scan_in"]
reason = "the scan inputs enter bank 0's chains; functional mode holds scan_en low, so no flop of those chains samples its scan input, and shift mode times scan_in against clk"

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

# The partitions are hardened blocks, timed by their own views
[[macro]]
name = "mmu_bank"
lef = "build/flow/views/mmu_bank.lef"
gds = "build/flow/mmu_bank/final.gds"
lib = { slow = "build/flow/views/mmu_bank_slow.lib", typical = "build/flow/views/mmu_bank_typical.lib", fast = "build/flow/views/mmu_bank_fast.lib" }

[[macro]]
name = "mmu_qm"
lef = "build/flow/views/mmu_qm.lef"
gds = "build/flow/mmu_qm/final.gds"
lib = { slow = "build/flow/views/mmu_qm_slow.lib", typical = "build/flow/views/mmu_qm_typical.lib", fast = "build/flow/views/mmu_qm_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
