# Clock tree, routing and finishing settings

# Clock tree
# Timing is repaired in the tree stage's own hook, after the constraints are
# read again with the tree built. The skew bound keeps the registers on port
# paths within the port skew limit. The tree is built of LVT buffers,
# because a port path has no common clock path and loses 10% of the tree's
# latency to the derates (RVT 345 ps, LVT 281 ps at SS on the bank).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_DIR)/backend/cts_prepare.tcl
export POST_CTS_TCL = $(COMMON_DIR)/backend/cts_repair.tcl
export LEVEL_SDC = $(SDC_FILE)
export CTS_ARGS = -max_skew 25 -max_slew 60 -apply_ndr half \
  -buf_list "BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L"
# Repair aims past zero, because routing and extraction took a further 10 to
# 12 ps from the slack that global routing estimated (bank and QM, setup at
# SS), and hold inside a partition reads a few ps worse in flat timing.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 15

# Repair on the routed layout
# The margins are small, because extraction leaves little to estimate. Hold
# is repaired to zero only. At 3 to 6 ps the hold buffers on the bank's write
# inputs crowded its west margin and the control corner, and detailed routing
# after the repair left 364 to 379 violations. Setup is repaired once more
# after the hold buffers, because without that pass they left the bank's
# write inputs 13 ps short.
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/backend/route_eco.tcl
export ROUTE_ECO ?= 1
export ROUTE_ECO_SETUP_MARGIN = 5
export ROUTE_ECO_HOLD_MARGIN ?= 0
export ROUTE_ECO_INPUT_BUFFER ?= BUFx2_ASAP7_75t_R

# Reports and GDS
# The fake memories have abstracts and no layout.
export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY = fake.*
