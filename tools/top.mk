# Top-level stages

# Shared tools, libraries and stamps
ifndef SYNTH_TOOL
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# Settings of the top
TOP_CONFIG := $(PROJECT_DIR)/flow/suir_mmu/config.mk
include $(TOP_CONFIG)

TOP_SCRIPTS := $(PROJECT_DIR)/flow/suir_mmu
top_path = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
TOP_BUILD := $(call top_path,$(TOP_OUT))
TOP_SETTINGS = $(foreach name,DESIGN_NAME TOP_OUT TOP_THREADS TOP_SDC TECH_LEF SC_LEFS SLOW_LIBS SYNTH_SLOW_LIBS SLVT_CONES \
  DONT_USE_CELLS TAP_CELL PLACE_SITE PARTITION_LEFS PARTITION_SLOW_LIBS PARTITION_VIEWS PARTITION_CORNERS \
  FLOORPLAN_ASPECT FLOORPLAN_ASPECT_RANGE FLOORPLAN_CHANNEL FLOORPLAN_NORTH_STRIP FLOORPLAN_EAST_GAP \
  FLOORPLAN_WEST_MIN FLOORPLAN_MARGIN FLOORPLAN_HALO_X FLOORPLAN_HALO_Y TAP_DISTANCE FLOORPLAN_READY_REGION FLOORPLAN_OPEN_M5_EDGES \
  PIN_LAYER_SIDES \
  PIN_LAYER_NORTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_DENSITY \
  PLACE_WIRE_LAYERS PLACE_HEADROOM_CELLS PLACE_HEADROOM_SITES SLEW_MARGIN,$(name)=$($(name))) \
  $(foreach name,$(TOP_CONFIG_NAMES),$(name)=$($(name)))
# Every setting that the configuration exports counts too, so that one given on make's command line
# runs the stages again as a change to the file does
TOP_CONFIG_NAMES := $(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' $(TOP_CONFIG))
TOP_BACKEND_SETTINGS = $(foreach name,FAST_LIBS PARTITION_FAST_LIBS CTS_ARGS HOLD_MARGIN FILL_CELLS RCX_RULES \
  NETLIST_REMOVE_CELLS GDS_TECH GDS_CELLS GDS_ALLOW_EMPTY,$(name)=$($(name)))

# laypnr runs each layout stage from the project's root, on a pinned number of threads
TOP_LAYOUT = cd $(PROJECT_DIR) && $(LAYOUT_TOOL) -no_init -no_splash -threads $(TOP_THREADS) -exit

.PHONY: top-synth top-floorplan top-place top-picture top-early top-clean top-cts top-route top-final
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-picture: $(TOP_BUILD)/placed.png

# Synthesis
# The partitions are cells of their slow views here. Those come after the kit's libraries, because
# the first library read sets the time unit.
$(TOP_BUILD)/synth.stamp: FORCE
	@for view in $(call top_path,$(PARTITION_LEFS) $(PARTITION_SLOW_LIBS)); do \
	  test -f $$view || { echo "top: the partition view $$view is missing"; exit 1; }; done
	$(call write_stamp,$@,$(call top_path,$(TOP_SOURCES) $(TOP_SDC) $(PARTITION_SLOW_LIBS) \
	  $(PARTITION_LEFS)) $(PROJECT_DIR)/tools/synth.tcl $(SLOW_LIBS),$(SYNTH_TOOL) $(TOP_SETTINGS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@echo "top: synthesis"
	@mkdir -p $(@D)/reports
	rm -rf $(@D)/synth_stages && mkdir -p $(@D)/synth_stages
	cd $(PROJECT_DIR) && SYNTH_TOP=$(DESIGN_NAME) SYNTH_THREADS=$(TOP_THREADS) SYNTH_SDC=$(TOP_SDC) \
	SYNTH_SOURCES='$(TOP_SOURCES)' SYNTH_LIBS='$(SYNTH_SLOW_LIBS) $(PARTITION_SLOW_LIBS)' \
	SYNTH_LEFS='$(TECH_LEF) $(SC_LEFS) $(PARTITION_LEFS)' \
	SYNTH_STAGES=$(@D)/synth_stages SYNTH_REPORTS=$(@D)/reports SYNTH_NETLIST=$@.new \
	  $(SYNTH_TOOL) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	mv $@.new $@
	@grep -h 'FLOW-040' $(@D)/synth.log || true

# Floorplan, pins and power grid
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v FORCE
	$(call write_stamp,$@,$(TOP_BUILD)/synth.v $(TOP_CONFIG) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/pins.tcl \
	  $(TOP_SCRIPTS)/pdn.tcl $(PROJECT_DIR)/flow/scan_swap.tcl \
	  $(call top_path,$(PARTITION_LEFS) $(PARTITION_SLOW_LIBS)),$(TOP_SETTINGS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@echo "top: floorplan"
	$(TOP_LAYOUT) -log $(@D)/2_floorplan.log $(TOP_SCRIPTS)/floorplan.tcl > /dev/null \
	  || { grep -E 'ERROR|Error' $(@D)/2_floorplan.log | tail -5; exit 1; }
	@grep -h '^floorplan:\|^pins:\|^pdn:' $(@D)/2_floorplan.log

# Placement
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call write_stamp,$@,$(TOP_BUILD)/2_floorplan.odb $(TOP_CONFIG) $(TOP_SCRIPTS)/place.tcl $(LAYOUT_HOOKS) \
	  $(call top_path,$(TOP_SDC) $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS)),$(TOP_SETTINGS))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	@echo "top: placement"
	$(TOP_LAYOUT) -log $(@D)/3_place.log $(TOP_SCRIPTS)/place.tcl > /dev/null \
	  || { grep -E 'ERROR|Error' $(@D)/3_place.log | tail -5; exit 1; }
	@grep -h '^place:\|^Design area\|^worst slack\|^tns' $(@D)/3_place.log

# Clock trees
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_place.odb FORCE
	$(call write_stamp,$@,$(TOP_BUILD)/3_place.odb $(TOP_CONFIG) $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/read_design.tcl \
	  $(call top_path,$(TOP_SDC) $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS)),$(TOP_SETTINGS) $(TOP_BACKEND_SETTINGS))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	@echo "top: clock trees"
	$(TOP_LAYOUT) -log $(@D)/4_cts.log $(TOP_SCRIPTS)/cts.tcl > /dev/null \
	  || { grep -E 'ERROR|Error' $(@D)/4_cts.log | tail -5; exit 1; }
	@grep -h '^cts:\|CTS-0901' $(@D)/4_cts.log

# Global and detailed routing
$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/4_cts.odb FORCE
	$(call write_stamp,$@,$(TOP_BUILD)/4_cts.odb $(TOP_CONFIG) $(TOP_SCRIPTS)/route.tcl $(TOP_SCRIPTS)/read_design.tcl \
	  $(call top_path,$(TOP_SDC) $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS)),$(TOP_SETTINGS) $(TOP_BACKEND_SETTINGS))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.stamp
	@echo "top: routing"
	$(TOP_LAYOUT) -log $(@D)/5_route.log $(TOP_SCRIPTS)/route.tcl > /dev/null \
	  || { grep -E 'ERROR|Error' $(@D)/5_route.log | tail -5; exit 1; }
	@grep -h '^route:\|GRT-0096\|Number of violations' $(@D)/5_route.log | tail -6

# Routed repair, setup in a session of the slow corner and then hold in one of the fast corner
# Both sessions source the router's own repair settings from tools/route_repair_settings.tcl.
ROUTE_AREA_PER_PERIOD ?= 20
HOLD_SESSION_CORNERS ?= slow fast
ROUTE_REPAIR_SETTINGS = $(PROJECT_DIR)/tools/route_repair_settings.tcl
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_route.odb FORCE
	$(call write_stamp,$@,$(TOP_BUILD)/5_route.odb $(TOP_CONFIG) $(TOP_SCRIPTS)/route_eco.tcl $(TOP_SCRIPTS)/read_design.tcl $(LAYOUT_HOOKS) \
	  $(ROUTE_REPAIR_SETTINGS) $(call top_path,$(TOP_SDC) $(TOP_SHIFT_SDC) $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS)),$(TOP_SETTINGS) $(TOP_BACKEND_SETTINGS) $(ROUTE_AREA_PER_PERIOD) $(HOLD_SESSION_CORNERS))

$(TOP_BUILD)/5_3_eco_hold.odb: $(TOP_BUILD)/eco.stamp
	@echo "top: routed repair"
	export SESSION_CORNER=slow ECO_STAGE_IN=5_route ECO_STAGE_OUT=5_2_eco_setup ROUTE_REPAIR_SETTINGS=$(ROUTE_REPAIR_SETTINGS) \
	  ROUTE_AREA_PER_PERIOD=$(ROUTE_AREA_PER_PERIOD); \
	  $(TOP_LAYOUT) -log $(@D)/5_2_eco_setup.log $(TOP_SCRIPTS)/route_eco.tcl > /dev/null \
	  || { grep -E 'ERROR|Error' $(@D)/5_2_eco_setup.log | tail -5; exit 1; }
	export SESSION_CORNER='$(HOLD_SESSION_CORNERS)' ECO_STAGE_IN=5_2_eco_setup ECO_STAGE_OUT=5_3_eco_hold \
	  ROUTE_REPAIR_SETTINGS=$(ROUTE_REPAIR_SETTINGS) ROUTE_AREA_PER_PERIOD=$(ROUTE_AREA_PER_PERIOD); \
	  $(TOP_LAYOUT) -log $(@D)/5_3_eco_hold.log $(TOP_SCRIPTS)/route_eco.tcl > /dev/null \
	  || { grep -E 'ERROR|Error' $(@D)/5_3_eco_hold.log | tail -5; exit 1; }
	@grep -h '^route_eco:\|Number of violations' $(@D)/5_2_eco_setup.log $(@D)/5_3_eco_hold.log | grep -v '= [1-9][0-9]\{2,\}' | tail -8

# Hold of the outN_ready cones against the chip's clock reference
# The routed top's netlist is written, and a flat session a corner reads it with the partitions'
# netlists and parasitics, as flat timing does, to find the register at the chip's mean clock
# arrival (flow/suir_mmu/flat_reference.tcl). A session a corner on the routed top then repairs the
# cones' hold against that reference (flow/suir_mmu/route_flat_hold.tcl).
FLAT_HOLD_VIEWS = $(call top_path,$(PARTITION_VIEWS))
FLAT_HOLD_NETLISTS = $(FLAT_HOLD_VIEWS)/mmu_bank.v $(FLAT_HOLD_VIEWS)/mmu_qm.v $(TOP_BUILD)/5_3_eco_hold.v
FLAT_HOLD_SPEFS = . $(TOP_BUILD)/5_3_eco_hold.spef \
  $(foreach bank,0 1 2 3,u_bank$(bank) $(FLAT_HOLD_VIEWS)/mmu_bank.spef) u_qm $(FLAT_HOLD_VIEWS)/mmu_qm.spef
$(TOP_BUILD)/flat_hold.stamp: $(TOP_BUILD)/5_3_eco_hold.odb FORCE
	$(call write_stamp,$@,$(TOP_BUILD)/5_3_eco_hold.odb $(TOP_BUILD)/5_3_eco_hold.spef $(TOP_CONFIG) \
	  $(TOP_SCRIPTS)/flat_reference.tcl $(TOP_SCRIPTS)/route_flat_hold.tcl $(TOP_SCRIPTS)/read_design.tcl \
	  $(PROJECT_DIR)/scripts/read_hierarchy.tcl $(PROJECT_DIR)/tools/write_views.tcl $(LAYOUT_HOOKS) \
	  $(filter-out $(TOP_BUILD)/%,$(FLAT_HOLD_NETLISTS)) $(filter-out . u_% $(TOP_BUILD)/%,$(FLAT_HOLD_SPEFS)) \
	  $(call top_path,$(TOP_SDC) $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS)),$(TOP_SETTINGS) \
	  $(TOP_BACKEND_SETTINGS) $(FLAT_HOLD_CORNERS) $(TARGET_LEFS) $(call target_libs,SS) $(call target_libs,FF))

$(TOP_BUILD)/5_4_flat_hold.odb: $(TOP_BUILD)/flat_hold.stamp
	@echo "top: hold of the outN_ready cones against the chip's clock reference"
	@export DATABASE=$(@D)/5_3_eco_hold.odb DEF_OUT=$(@D)/5_3_eco_hold.def NETLIST_OUT=$(@D)/5_3_eco_hold.v \
	  NETLIST_REMOVE='$(NETLIST_REMOVE_CELLS)'; \
	  $(TOP_LAYOUT) -log $(@D)/5_3_eco_hold_netlist.log $(PROJECT_DIR)/tools/write_views.tcl > /dev/null \
	  || { grep -E 'ERROR|Error' $(@D)/5_3_eco_hold_netlist.log | tail -5; exit 1; }
	@stage=5_3_eco_hold; \
	for corner in $(FLAT_HOLD_CORNERS); do \
	  name=$${corner%%:*}; libs=$${corner#*:}; \
	  case $$libs in SS) list='$(call target_libs,SS)';; *) list='$(call target_libs,FF)';; esac; \
	  ( export LEFS='$(TARGET_LEFS)' LIBS="$$list" NETLISTS='$(FLAT_HOLD_NETLISTS)' TOP=suir_mmu \
	      SPEFS='$(FLAT_HOLD_SPEFS)' SDC=$(TOP_SDC) CLOCK=clk CORNER=$$name PARTITION_CORNERS=1 \
	      UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) OUT=$(@D)/5_4_flat_reference_$$name.txt; \
	    $(TOP_LAYOUT) -log $(@D)/5_4_flat_reference_$$name.log $(TOP_SCRIPTS)/flat_reference.tcl > /dev/null ) \
	    || { grep -E 'ERROR|Error' $(@D)/5_4_flat_reference_$$name.log | tail -5; exit 1; }; \
	  grep -h '^flat reference' $(@D)/5_4_flat_reference_$$name.log; \
	  ( export SESSION_CORNER=$$name FLAT_STAGE_IN=$$stage FLAT_STAGE_OUT=5_4_flat_hold_$$name \
	      FLAT_REFERENCE=$(@D)/5_4_flat_reference_$$name.txt; \
	    $(TOP_LAYOUT) -log $(@D)/5_4_flat_hold_$$name.log $(TOP_SCRIPTS)/route_flat_hold.tcl > /dev/null ) \
	    || { grep -E 'ERROR|Error' $(@D)/5_4_flat_hold_$$name.log | tail -5; exit 1; }; \
	  grep -h '^flat hold' $(@D)/5_4_flat_hold_$$name.log; \
	  stage=5_4_flat_hold_$$name; \
	done; \
	cp $(@D)/$$stage.odb $@.new && mv $@.new $@

# Extraction, final views and GDS
$(TOP_BUILD)/finish.stamp: $(TOP_BUILD)/5_4_flat_hold.odb FORCE
	$(call write_stamp,$@,$(TOP_BUILD)/5_4_flat_hold.odb $(TOP_CONFIG) $(TOP_SCRIPTS)/finish.tcl $(TOP_SCRIPTS)/read_design.tcl $(LAYOUT_HOOKS) \
	  $(call top_path,$(TOP_SDC) $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS) $(filter build/%,$(GDS_CELLS))),$(TOP_SETTINGS) $(TOP_BACKEND_SETTINGS))

$(TOP_BUILD)/final.def: $(TOP_BUILD)/finish.stamp
	@echo "top: final views and GDS"
	$(TOP_LAYOUT) -log $(@D)/6_final.log $(TOP_SCRIPTS)/finish.tcl > /dev/null \
	  || { grep -E 'ERROR|Error' $(@D)/6_final.log | tail -5; exit 1; }
	@grep -h -A1 '^worst slack\|^tns' $(@D)/6_final.log | head -8

top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/final.def

# Picture of the placement
$(TOP_BUILD)/picture.stamp: $(TOP_BUILD)/3_place.odb FORCE
	$(call write_stamp,$@,$(TOP_BUILD)/3_place.def $(PROJECT_DIR)/flow/layout_picture.tcl \
	  $(call top_path,$(PARTITION_LEFS)),$(TOP_SETTINGS))

# The routed layout's picture, as runs/pictures keeps it
.PHONY: top-routed-picture
top-routed-picture: $(TOP_BUILD)/routed.png
$(TOP_BUILD)/routed_picture.stamp: $(TOP_BUILD)/final.def FORCE
	$(call write_stamp,$@,$(TOP_BUILD)/final.def $(PROJECT_DIR)/flow/layout_picture.tcl \
	  $(call top_path,$(PARTITION_LEFS)),$(TOP_SETTINGS))

$(TOP_BUILD)/routed.png: $(TOP_BUILD)/routed_picture.stamp
	QT_QPA_PLATFORM=offscreen DEF_IN=$(TOP_BUILD)/final.def PICTURE_OUT=$@ PICTURE_PIXELS=900 \
	LEFS='$(TECH_LEF) $(SC_LEFS) $(call top_path,$(PARTITION_LEFS))' \
	  $(PICTURE_TOOL) -no_init -threads $(TOP_THREADS) -exit $(PROJECT_DIR)/flow/layout_picture.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/picture.stamp
	QT_QPA_PLATFORM=offscreen DEF_IN=$(TOP_BUILD)/3_place.def PICTURE_OUT=$@ \
	LEFS='$(TECH_LEF) $(SC_LEFS) $(call top_path,$(PARTITION_LEFS))' \
	  $(PICTURE_TOOL) -no_init -threads $(TOP_THREADS) -exit $(PROJECT_DIR)/flow/layout_picture.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }

# Early sign-off of the placed DEF
top-early: $(TOP_BUILD)/3_place.odb
	cd $(PROJECT_DIR) && signoff run signoff/suir_mmu.toml --early $(TOP_OUT)/3_place.def

top-clean:
	rm -rf $(TOP_BUILD)
