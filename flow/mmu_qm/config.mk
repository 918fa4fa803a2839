# mmu_qm layout settings

export DESIGN_NAME = mmu_qm
export DESIGN_NICKNAME = mmu_qm
export PLATFORM = asap7
PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR = $(PROJECT_DIR)/flow/mmu_qm
COMMON_DIR = $(PROJECT_DIR)/flow

# Libraries and macros
# Setup is repaired at SS and hold at FF. The occupancy copies have one
# typical view, which is read at both corners.
export ASAP7_USE_VT = RVT LVT
MACROS = fakeregfile_32x46
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export SDC_FILE = $(PROJECT_DIR)/constraints/mmu_qm_func.sdc

# Floorplan
export FLOORPLAN_UTILIZATION = 0.48
# The link-write buffers made the queue manager 2.7 um wider at 0.667, and the
# top, which keeps its ratio, then passed the specification's die area
# (269,540 against 267,100 um2, signoff-top-rtl-1). At 0.636 its width stays
# at 112.86 um of core, as before the buffers.
export FLOORPLAN_ASPECT = 0.636
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Macro placement
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Taps and power grid
export PDN_TCL = $(COMMON_DIR)/pdn.tcl
# M5 straps at half the bank's pitch. At 5.4 um the static drop reached 1.97%
# of VDD at the sampler's register files, against the partition's 1.5%.
export PDN_STRAP_PITCH = 2.700

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/place_repair.tcl
# Drivers are repaired to 80% of the slew limit. Sign-off's extraction read
# 33 scan-enable pins of the QM up to 2% over the limit after repair to it.
export SLEW_MARGIN = 20
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/eco_room.tcl
