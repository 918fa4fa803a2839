# Suir-MMU top settings

export DESIGN_NAME = suir_mmu
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TOP_OUT ?= build/flow/suir_mmu
export TOP_THREADS ?= 4

# Sources and constraints
# The macro wrappers belong to the partitions, which the top reads as views.
export TOP_SOURCES ?= rtl/lib/mmu_pkg.sv \
    $(filter-out rtl/lib/mmu_pkg.sv rtl/lib/mmu_ram_% rtl/lib/mmu_regfile_%,$(sort $(wildcard rtl/lib/*.sv))) \
    $(sort $(wildcard rtl/top/*.sv))
export TOP_SDC = constraints/suir_mmu_func.sdc
export TOP_SHIFT_SDC = constraints/suir_mmu_shift.sdc

# Kit views
# Setup is closed at SS, so synthesis and placement read the slow libraries. RVT comes first, so that
# flops and clock buffers are RVT, and LVT is free for late paths. The layout also reads SLVT, which
# only the outN_ready tree takes (SLVT_CONES); every other cell keeps off it.
export ASAP7_VT = RVT LVT
export LAYOUT_VT = $(ASAP7_VT) SLVT
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
kit_libs = $(foreach vt,$(2),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib, \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
export SYNTH_SLOW_LIBS = $(call kit_libs,SS,$(ASAP7_VT))
export SLOW_LIBS = $(call kit_libs,SS,$(LAYOUT_VT))
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* *_ASAP7_75t_SL
export SLVT_CONES = out0_ready out1_ready
export TAP_CELL = TAPCELL_ASAP7_75t_R
export PLACE_SITE = asap7sc7p5t
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partition views
# The partition flows write an abstract and one Liberty view a corner from their placed databases.
export PARTITION_VIEWS ?= build/flow/views
export PARTITION_LEFS ?= $(PARTITION_VIEWS)/mmu_bank.lef $(PARTITION_VIEWS)/mmu_qm.lef
export PARTITION_SLOW_LIBS ?= $(PARTITION_VIEWS)/mmu_bank_slow.lib $(PARTITION_VIEWS)/mmu_qm_slow.lib
export PARTITION_CORNERS ?= 1

# Floorplan
# Dimensions follow the partitions' outlines. The west strip takes what the outline ratio leaves, or
# the north strip grows where the columns are too wide for it.
export FLOORPLAN_ASPECT = 1.30
export FLOORPLAN_ASPECT_RANGE = 1.25 1.35
export FLOORPLAN_CHANNEL = 12.0
export FLOORPLAN_NORTH_STRIP = 20.0
export FLOORPLAN_EAST_GAP = 16.0
export FLOORPLAN_WEST_MIN = 24.0
export FLOORPLAN_MARGIN = 2.16
export FLOORPLAN_HALO_X = 1.08
export FLOORPLAN_HALO_Y = 1.08
export TAP_DISTANCE = 25
export FLOORPLAN_READY_REGION = 20.0
# Partitions whose M5 stays open above their M4 pin edges, 1.0 um deep
export FLOORPLAN_OPEN_M5_EDGES = mmu_bank

# Offset from the core's west edge of the west strip's M5 supply pair beside the banks' halo
export WEST_EDGE_PAIR = 21.6

# Pins
export PIN_LAYER_SIDES = M4
export PIN_LAYER_NORTH = M5

# Routing layers
# Partitions keep to M1 to M5, and the top's signals may use M6 and M7 above them.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(PLATFORM_DIR)/fastroute.tcl

# Placement
# Wire estimates take the RC of M6 and M7, on which the long wires over the partitions run. The
# arbiter gets padding, so that the fairness change of the next stepping can be placed beside it.
export PLACE_DENSITY = 0.30
export PLACE_WIRE_LAYERS = M6 M7
export PLACE_HEADROOM_CELLS = u_arbiter*
export PLACE_HEADROOM_SITES = 4
# Drivers are repaired to 80% of the slew and load limits
export SLEW_MARGIN = 20

# Clock trees
# Hold is repaired at FF on the partitions' fast views, with a margin for
# the difference between these views and flat timing.
export FAST_LIBS = $(call kit_libs,FF,$(LAYOUT_VT))
export PARTITION_FAST_LIBS ?= $(PARTITION_VIEWS)/mmu_bank_fast.lib $(PARTITION_VIEWS)/mmu_qm_fast.lib
export CTS_ARGS = -max_skew 25 -max_slew 60 -apply_ndr half
# Registers of the outN_ready cones take a later clock through READY_SKEW_CELL, where their own
# outputs keep READY_SKEW_ROOM (ps) of setup slack and their inputs READY_SKEW_HOLD of hold slack.
# With 40 ps of hold asked, an output register left out sat on a leaf net that had lost most of its
# load, came 44 ps before the mean and missed setup by 0.8 ps in sign-off (top-trial-21); with 20,
# all but the cones' registers whose outputs lack the room move (1,072 of 1,098). Each buffer takes
# READY_SKEW_GROUP registers at most: leaf nets of up to 33 of them behind one BUFx8 read 85 ps of
# clock slew at TT in sign-off (top-trial-24), over the 60 ps limit. An empty READY_SKEW_CELL
# leaves the cones' clock as the tree built it.
export READY_SKEW_CELL = BUFx8_ASAP7_75t_R
export READY_SKEW_GROUP = 16
export READY_SKEW_ROOM = 100
export READY_SKEW_HOLD = 20
# The later port registers' bound (ps) after the mean of all port registers, on the tree's estimated
# wires; empty leaves them as the skew buffers place them. The routed wires put the latest ones 15 to
# 25 ps further out than the estimate does. At 35 ps sign-off read 50.7 ps of port skew at SS
# (top-trial-33), at 25 ps 48.9 ps (top-var-5), and at 15 ps 28.9 ps, with setup at +21.4 ps
# (top-var-6).
export READY_SKEW_PORT_LATE = 15
# Hold repair at 15 ps put 13,600 buffers on the top's 3,200 flops (write
# inputs and scan paths), which left the write inputs up to 48 ps short of
# setup after routing.
export HOLD_MARGIN = 5
# Hold margin (ps) of the outN_ready cones against the chip's clock reference, at each corner of
# FLAT_HOLD_CORNERS (name:library corner). The top alone counts the ports' budget from the mean of its
# own registers, whose reference came 28.2 ps after the chip's at SS, and flat timing read the cones'
# hold at -6.8 ps at SS where the top's sign-off read +27.4 ps (top-trial-37).
export FLAT_HOLD_MARGIN = 5
export FLAT_HOLD_CORNERS = slow:SS fast:FF
# Setup margin of the routed repair at SS
# Sign-off's own extraction read the outN_ready paths 14 ps slower than the
# flow's on top-final-15 (-8.0 against +6.1 ps). With the cones' later clock,
# sign-off read the same placement at +11.7 ps with the repair aiming 25 ps
# high and at +15.2 ps aiming 35 ps high, and only the second kept the port
# registers within 5% of the period of their mean (top-trial-26, -27).
export ROUTE_SETUP_MARGIN = 35
# Setup slack under which the hold session repairs functional setup once more
export ROUTE_RESETUP_MARGIN = $(ROUTE_SETUP_MARGIN)
# Nets longer than this get stronger drivers from this slew on (ps), since sign-off reads long
# straight wires slower than the flow's extraction does.
export ROUTE_LONG_NET_UM = 200
export ROUTE_LONG_NET_SLEW = 230
# Rounds of slew repair on the routed wires of the slow session, each with a detailed route.
export ROUTE_SLEW_ROUNDS = 2
# Shift mode's setup margin there: the raw resets' 1 ns bound is its only tight path.
export ROUTE_SHIFT_MARGIN = 10
# Port skew kept this share (percent) under the specification's 5% of the period.
# The routed top read 46.6 ps at its latest port register here and 52.6 ps in sign-off
# (top-trial-14), so the margin keeps 25%.
export ROUTE_PORT_SKEW_MARGIN = 25
# Rounds of that loop at most; each resizes one clock buffer, or one with its siblings, or sets the
# registers of one clock net aside.
export ROUTE_PORT_SKEW_ROUNDS = 60

# Routing and fill
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Final views and GDS
# The fake memories have abstracts and no layout.
export NETLIST_REMOVE_CELLS = TAPCELL_ASAP7_75t_R $(FILL_CELLS)
export GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    build/flow/mmu_bank/final.gds build/flow/mmu_qm/final.gds
export GDS_ALLOW_EMPTY = fake.*
