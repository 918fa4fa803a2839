# mmu_bank layout settings

export DESIGN_NAME = mmu_bank
export DESIGN_NICKNAME = mmu_bank
export PLATFORM = asap7
PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR = $(PROJECT_DIR)/flow/mmu_bank
COMMON_DIR = $(PROJECT_DIR)/flow

# Libraries and macros
# Setup is repaired at SS and hold at FF. The macros have one typical view,
# which is read at both corners.
export ASAP7_USE_VT = RVT LVT
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export SDC_FILE = $(PROJECT_DIR)/constraints/mmu_bank_func.sdc

# Floorplan
export FLOORPLAN_UTILIZATION = 0.46
# The core is wider than high, so that each pair channel is 10.8 um wide. A
# channel carries the 406 nets of its pair's pins (256 read, 128 write, 22
# address and control) out through its mouth on M3 and M5. At a width to
# height of 1.027 the channels were 7.5 um and overflowed at every mouth.
export FLOORPLAN_ASPECT = 1.20
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Macro placement
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
# Shares of the width beside the data macros for the west and east margins;
# the four channels split the rest.
export BANK_WEST_SHARE = 0.22
export BANK_EAST_SHARE = 0.13
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# M5 strip along the west and east pin edges that the top routes in; the
# first supply straps stand 1.32 um in
export PIN_EDGE_CLEARANCE = 1.2

# Taps and power grid
export PDN_TCL = $(COMMON_DIR)/pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/place_repair.tcl
# Drivers are repaired to 80% of the slew limit, as in the queue manager.
# Repaired to the limit itself, the bank of bank-trial-2 read 23 scan-enable
# pins up to 381.5 ps at SS in sign-off, against 320 ps.
export SLEW_MARGIN = 20

# Routed repair
# Sign-off read two write inputs 4.0 ps short of hold where this stage, after
# a repair to 4 ps, read +3.4 ps. A timing session of the fast corner alone
# reads the same +3.4 ps on the flow's extraction, so the gap does not come
# from the corners loaded together; sign-off extracts afresh and chose a
# reference register 11.5 ps earlier. Hold keeps 12 ps here to cover it.
export ROUTE_ECO_HOLD_MARGIN = 12
# The write inputs' port buffers drive the long wire to their flops
# (24 fF at wr_data1[395]); a BUFx2 there was 12.1 ps short of setup at SS.
export ROUTE_ECO_INPUT_BUFFER = BUFx6f_ASAP7_75t_R
