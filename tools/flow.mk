# Flow commands

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
THREADS ?= 4
ASAP7 = $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= /opt/eda/bin/python3

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = $(shell command -v laypnr)
# The router's own steps that the layout scripts call by name
export LAYOUT_HOOKS := $(PROJECT_DIR)/tools/layout_hooks.tcl
EQUIVALENCE_TOOL = eqcheck
PICTURE_TOOL = openroad

LEVELS = mmu_bank mmu_qm

# Sources by level
mmu_bank_RTL_DIR = rtl/bank
mmu_qm_RTL_DIR = rtl/qm
mmu_bank_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
mmu_qm_MACROS = fakeregfile_32x46
# The shared package comes first, then the wrappers, then the level's own
# packages ahead of its modules.
level_sources = $(or $($(1)_SOURCES),$(PROJECT_DIR)/rtl/lib/mmu_pkg.sv \
  $(filter-out %/mmu_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv))) \
  $(sort $(wildcard $(PROJECT_DIR)/$($(1)_RTL_DIR)/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/$($(1)_RTL_DIR)/*.sv))))

# Libraries
# Synthesis maps at SS. RVT comes first, so that flops and clock buffers are
# RVT, and LVT is free for late paths. The file dates are the platform's.
SYNTH_VT = RVT LVT
corner_libs = $(foreach vt,$(SYNTH_VT),$(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
SYNTH_CELL_LIBS = $(call corner_libs,SS)
SYNTH_CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
macro_libs = $(foreach macro,$($(1)_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
macro_lefs = $(foreach macro,$($(1)_MACROS),$(ASAP7)/lef/$(macro).lef)

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# to it. DFFHQx4 has no scan twin.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# Scripts that report on a stage and change no layout, left out of the
# stamps
REPORT_SCRIPTS = report_timing.tcl write_partition_view.tcl write_views_corner.tcl layout_picture.tcl check_global_place.tcl

# Content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when
# that hash changes, so a stage runs again only when an input's content
# does, whatever the dates of the files. The new hash goes to a file of the
# shell's own, because the release's lanes can check one stamp at once.
define write_stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; \
	{ for file in $(2); do printf '%s ' "$$file"; sha256sum < "$$file"; done; printf '%s\n' '$(3)'; } \
	  | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm -f $$new; else mv -f $$new $(1); echo "Inputs changed: $(notdir $(1))"; fi
endef

.PHONY: FORCE
FORCE:

# Per level
# $(1) level
define level_rules
$(1)_BUILD = $(FLOW_BUILD)/$(1)
$(1)_NETLIST = $(FLOW_BUILD)/$(1)/synth.v
$(1)_RESULTS = $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_CONFIG = $(PROJECT_DIR)/flow/$(1)/config.mk
$(1)_SDC = $(PROJECT_DIR)/constraints/$(1)_func.sdc
$(1)_LAYOUT_SCRIPTS = $$(sort $$(filter-out $(addprefix %/,$(REPORT_SCRIPTS)),$$(wildcard $(PROJECT_DIR)/flow/$(1)/*.tcl $(PROJECT_DIR)/flow/*.tcl)))
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$($(1)_CONFIG) PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(FLOW_BUILD)/$(1)/orfs OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$$($(1)_NETLIST) DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

# Synthesis
$$($(1)_BUILD)/synth.stamp: FORCE
	$$(call write_stamp,$$@,$$(call level_sources,$(1)) $(PROJECT_DIR)/tools/synth.tcl $$($(1)_SDC) \
	  $(SYNTH_CELL_LIBS) $$(call macro_libs,$(1)),$(SYNTH_TOOL) $(SYNTH_VT) $(THREADS))

$$($(1)_NETLIST): $$($(1)_BUILD)/synth.stamp
	@echo "$(1): synthesis"
	@rm -rf $$(@D)/synth && mkdir -p $$(@D)/synth/stages $$(@D)/synth/reports
	@SYNTH_TOP=$(1) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_SOURCES='$$(call level_sources,$(1))' \
	SYNTH_LIBS='$(SYNTH_CELL_LIBS) $$(call macro_libs,$(1))' \
	SYNTH_LEFS='$(SYNTH_CELL_LEFS) $$(call macro_lefs,$(1))' \
	SYNTH_STAGES=$$(@D)/synth/stages SYNTH_REPORTS=$$(@D)/synth/reports SYNTH_NETLIST=$$@.new \
	  $(SYNTH_TOOL) $(PROJECT_DIR)/tools/synth.tcl > $$(@D)/synth/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth/synth.log; exit 1; }
	@mv $$@.new $$@
	@grep -h 'FLOW-040' $$(@D)/synth/synth.log || true

# Floorplan: die and core, pins, scan swap, macros, taps and power grid
$$($(1)_BUILD)/floorplan.stamp: $$($(1)_NETLIST) FORCE
	$$(call write_stamp,$$@,$$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_CONFIG) $$($(1)_LAYOUT_SCRIPTS),$(LAYOUT_DONT_USE) $(THREADS))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_BUILD)/floorplan.stamp
	@echo "$(1): floorplan"
	@mkdir -p $$(@D)
	@cp $$($(1)_NETLIST) $$(@D)/1_2_yosys.v
	@cp $$($(1)_SDC) $$(@D)/1_2_yosys.sdc
	$$(call logged,$$($(1)_BUILD)/floorplan.log,$$($(1)_ORFS) do-1_synth do-floorplan)
	@grep -h -E '^(Floorplan:|Bank macros|Scan swap)' $$($(1)_BUILD)/floorplan.log | sort -u || true
	$$(call write_def,$$@,$$(@D)/2_floorplan.def)

# Global placement, with scan stitching behind it
$$($(1)_BUILD)/global_place.stamp: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	$$(call write_stamp,$$@,$$($(1)_RESULTS)/2_floorplan.odb $$($(1)_RESULTS)/2_floorplan.sdc $$($(1)_CONFIG) $$($(1)_LAYOUT_SCRIPTS),$(THREADS))

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_BUILD)/global_place.stamp
	@echo "$(1): global placement"
	$$(call logged,$$($(1)_BUILD)/global_place.log,$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	@grep -h -E '^Scan chain' $$($(1)_BUILD)/global_place.log || true
	$$(call write_def,$$@,$$(@D)/3_3_place_gp.def,$$(@D)/3_3_place_gp.v)
	$$(call stage_timing,$$@,$$($(1)_BUILD)/timing_global_place.rpt,$(1))

# Repair and detailed placement
$$($(1)_BUILD)/place.stamp: $$($(1)_RESULTS)/3_3_place_gp.odb FORCE
	$$(call write_stamp,$$@,$$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_CONFIG) $$($(1)_LAYOUT_SCRIPTS),$(THREADS))

$$($(1)_RESULTS)/3_place.odb: $$($(1)_BUILD)/place.stamp
	@echo "$(1): repair and detailed placement"
	$$(call logged,$$($(1)_BUILD)/place.log,$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$$(call write_def,$$@,$$(@D)/3_place.def,$$(@D)/3_place.v)
	$$(call stage_timing,$$@,$$($(1)_BUILD)/timing_place.rpt,$(1))
	$$(call layout_picture,$$(@D)/3_place.def,$$($(1)_BUILD)/placed.png,$(1))

# Clock tree, with the stages after it read from the back-end settings
$(1)_BACKEND_SCRIPTS = $$(sort $$(wildcard $(PROJECT_DIR)/flow/backend/*)) $(LAYOUT_HOOKS)
$(1)_BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/backend/config.mk LEVEL_CONFIG=$$($(1)_CONFIG) PROJECT_DIR=$(PROJECT_DIR) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_BUILD)/$(1)/orfs OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$$($(1)_NETLIST) DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

$$($(1)_BUILD)/cts.stamp: $$($(1)_RESULTS)/3_place.odb FORCE
	$$(call write_stamp,$$@,$$($(1)_RESULTS)/3_place.odb $$($(1)_CONFIG) $$($(1)_LAYOUT_SCRIPTS) $$($(1)_BACKEND_SCRIPTS),$(THREADS))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_BUILD)/cts.stamp
	@echo "$(1): clock tree"
	$$(call logged,$$($(1)_BUILD)/cts.log,$$($(1)_BACKEND) do-4_1_cts do-4_cts)
	@grep -h -E '^cts: (setup|[0-9]+ )' $$($(1)_BUILD)/cts.log || true
	$$(call write_def,$$@,$$(@D)/4_cts.def)
	$$(call stage_timing,$$@,$$($(1)_BUILD)/timing_cts.rpt,$(1),propagated)

# Global routing
$$($(1)_BUILD)/global_route.stamp: $$($(1)_RESULTS)/4_cts.odb FORCE
	$$(call write_stamp,$$@,$$($(1)_RESULTS)/4_cts.odb $$($(1)_CONFIG) $$($(1)_LAYOUT_SCRIPTS) $$($(1)_BACKEND_SCRIPTS),$(THREADS))

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_BUILD)/global_route.stamp
	@echo "$(1): global routing"
	$$(call logged,$$($(1)_BUILD)/global_route.log,$$($(1)_BACKEND) do-5_1_grt)
	@grep -h -E 'Total +[0-9]|^\[INFO GRT-0(096|101)\]|^(worst slack|tns)' $$($(1)_BUILD)/global_route.log | tail -8 || true

# Detailed routing and fill cells
$$($(1)_BUILD)/route.stamp: $$($(1)_RESULTS)/5_1_grt.odb FORCE
	$$(call write_stamp,$$@,$$($(1)_RESULTS)/5_1_grt.odb $$($(1)_CONFIG) $$($(1)_LAYOUT_SCRIPTS) $$($(1)_BACKEND_SCRIPTS),$(THREADS))

$$($(1)_RESULTS)/5_route.odb: $$($(1)_BUILD)/route.stamp
	@echo "$(1): detailed routing"
	$$(call logged,$$($(1)_BUILD)/route.log,$$($(1)_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -h -E 'Number of violations|Total wire length' $$($(1)_BUILD)/route.log | tail -3 || true

# Final report, GDS and the files for sign-off
$$($(1)_BUILD)/finish.stamp: $$($(1)_RESULTS)/5_route.odb FORCE
	$$(call write_stamp,$$@,$$($(1)_RESULTS)/5_route.odb $$($(1)_CONFIG) $$($(1)_LAYOUT_SCRIPTS) $$($(1)_BACKEND_SCRIPTS),$(THREADS))

$$($(1)_BUILD)/final.def: $$($(1)_BUILD)/finish.stamp
	@echo "$(1): final report and GDS"
	$$(call logged,$$($(1)_BUILD)/finish.log,$$($(1)_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	@cp $$($(1)_RESULTS)/6_final.v $$($(1)_BUILD)/final.v
	@cp $$($(1)_RESULTS)/6_final.gds $$($(1)_BUILD)/final.gds
	@cp $$($(1)_RESULTS)/6_final.spef $$($(1)_BUILD)/final.spef
	@cp $$($(1)_RESULTS)/6_final.def $$@
	$$(call stage_timing,$$($(1)_RESULTS)/6_final.odb,$$($(1)_BUILD)/timing_final.rpt,$(1),propagated,$$($(1)_BUILD)/final.spef)
	$$(call layout_picture,$$@,$$($(1)_BUILD)/routed.png,$(1))

.PHONY: cts-$(1) global_route-$(1) route-$(1) final-$(1)
cts-$(1): $$($(1)_RESULTS)/4_cts.odb
global_route-$(1): $$($(1)_RESULTS)/5_1_grt.odb
route-$(1): $$($(1)_RESULTS)/5_route.odb
final-$(1): $$($(1)_BUILD)/final.def

# Constraint, placement and supply checks of the global placement, in
# both modes
check_global_place-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
	@echo "$(1): checks of the global placement"
	@for mode in func shift; do \
	  LIBS='$(call corner_libs,SS) $$(call macro_libs,$(1))' DATABASE=$$< \
	  SDC=$(PROJECT_DIR)/constraints/$(1)_$$$$mode.sdc PLACEMENT_CHECKS=$$$$([ $$$$mode = func ] && echo 1 || echo 0) \
	    $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(PROJECT_DIR)/flow/check_global_place.tcl \
	    > $$($(1)_BUILD)/check_global_place_$$$$mode.log 2>&1 && status=0 || status=$$$$?; \
	  grep -E '^(FAIL|Constraints|Timing setup|Placement|Supply|Global placement check)' $$($(1)_BUILD)/check_global_place_$$$$mode.log; \
	  [ $$$$status -eq 0 ] || exit 1; \
	done

# Floorplan and scan targets, on the floorplan's utilization and the
# global placement
check_floorplan-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
	@echo "$(1): utilization and floorplan targets"
	@LEFS='$(SYNTH_CELL_LEFS) $$(call macro_lefs,$(1))' NETLIST=$$($(1)_NETLIST) \
	FLOORPLAN_DEF=$$($(1)_RESULTS)/2_floorplan.def REPORT=$$($(1)_BUILD)/utilization.rpt \
	  $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(PROJECT_DIR)/scripts/measure_utilization.tcl \
	  > $$($(1)_BUILD)/utilization.log 2>&1 || { tail -20 $$($(1)_BUILD)/utilization.log; exit 1; }
	@cat $$($(1)_BUILD)/utilization.rpt
	@LEFS='$(SYNTH_CELL_LEFS) $$(call macro_lefs,$(1))' DEF=$$($(1)_RESULTS)/3_3_place_gp.def \
	UTILIZATION_REPORT=$$($(1)_BUILD)/utilization.rpt \
	MAX_ROUTING_LAYER=$$$$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $$($(1)_CONFIG)) \
	  $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  > $$($(1)_BUILD)/check_floorplan.log 2>&1 && status=0 || status=$$$$?; \
	  grep -E '^(Floorplan check|  pass|  FAIL|  note)' $$($(1)_BUILD)/check_floorplan.log; exit $$$$status

# Equivalence of the globally placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. The
# scan outputs, tied low in the RTL, are left out of both sides.
$(1)_EQUIVALENCE = $(shell realpath -m $(FLOW_BUILD))/$(1)/equivalence
equivalence-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
	@echo "$(1): equivalence of the global placement with the RTL"
	@rm -rf $$($(1)_EQUIVALENCE) && mkdir -p $$($(1)_EQUIVALENCE)/inputs
	@$(SYNTH_TOOL) ref --top $(1) $$(addprefix --lib ,$(SYNTH_CELL_LIBS) $$(call macro_libs,$(1))) --remove-port scan_out \
	  --findings $$($(1)_EQUIVALENCE)/inputs/reference.found -o $$($(1)_EQUIVALENCE)/inputs/reference.v \
	  $$(call level_sources,$(1)) > $$($(1)_EQUIVALENCE)/reference.log 2>&1 \
	  || { tail -20 $$($(1)_EQUIVALENCE)/reference.log; exit 1; }
	@DATABASE=$$< DEF_OUT=$$($(1)_EQUIVALENCE)/placed.def NETLIST_OUT=$$($(1)_EQUIVALENCE)/placed.v NETLIST_REMOVE=TAPCELL_ASAP7_75t_R \
	  $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(PROJECT_DIR)/tools/write_views.tcl > $$($(1)_EQUIVALENCE)/placed.log 2>&1
	@tclsh $(PROJECT_DIR)/tools/drop_ports.tcl $$($(1)_EQUIVALENCE)/placed.v $$($(1)_EQUIVALENCE)/inputs/netlist.v scan_out
	@cp -r $$($(1)_BUILD)/synth/stages $$($(1)_EQUIVALENCE)/inputs/stages
	$$(call equivalence_job,$$($(1)_EQUIVALENCE),$(1),$(SYNTH_CELL_LIBS) $$(call macro_libs,$(1)))
	@cd $$($(1)_EQUIVALENCE) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$$$$?; \
	  grep -h 'Verdict' eqcheck.out; exit $$$$status

# Early sign-off of the constraints and taps on the global placement
early-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
	@echo "$(1): early sign-off"
	signoff run signoff/$(1).toml --early $$($(1)_RESULTS)/3_3_place_gp.def

# Partition views for the top: an abstract, and one timing view a corner,
# each corner in a session of its own and from constraints without
# set_driving_cell, since a driving cell would be counted into every arc.
# The netlist and the extracted wires go with them.
VIEWS_DIR = $(FLOW_BUILD)/views
$$(VIEWS_DIR)/$(1).stamp: $$($(1)_BUILD)/final.def FORCE
	$$(call write_stamp,$$@,$$($(1)_BUILD)/final.def $$($(1)_BUILD)/final.spef $$($(1)_SDC) \
	  $(PROJECT_DIR)/flow/write_partition_view.tcl $$(call macro_libs,$(1)),$(LAYOUT_TOOL) $(THREADS))

$$(VIEWS_DIR)/$(1).raw.lef: $$(VIEWS_DIR)/$(1).stamp
	@echo "$(1): views"
	@mkdir -p $$(VIEWS_DIR)
	@grep -v '^set_driving_cell' $$($(1)_SDC) > $$(VIEWS_DIR)/$(1)_views.sdc
	@for corner in slow:SS typical:TT fast:FF; do \
	  name=$$$${corner%%:*}; libs=$$$${corner#*:}; \
	  if [ $$$$name = slow ]; then lef=$$(VIEWS_DIR)/$(1).raw.lef.new; else lef=; fi; \
	  case $$$$libs in SS) list='$(call corner_libs,SS) $$(call macro_libs,$(1))';; \
	    TT) list='$(call corner_libs,TT) $$(call macro_libs,$(1))';; \
	    *) list='$(call corner_libs,FF) $$(call macro_libs,$(1))';; esac; \
	  LIBS="$$$$list" DATABASE=$$($(1)_RESULTS)/6_final.odb SDC=$$(VIEWS_DIR)/$(1)_views.sdc SPEF=$$($(1)_BUILD)/final.spef \
	  LEVEL=$(1) CORNER=$$$$name LIB_OUT=$$(VIEWS_DIR)/$(1)_$$$$name.lib LEF_OUT=$$$$lef \
	    $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(PROJECT_DIR)/flow/write_partition_view.tcl \
	    > $$(VIEWS_DIR)/$(1)_$$$$name.log 2>&1 || { tail -20 $$(VIEWS_DIR)/$(1)_$$$$name.log; exit 1; }; \
	done
	@cp $$($(1)_BUILD)/final.v $$(VIEWS_DIR)/$(1).v
	@cp $$($(1)_BUILD)/final.spef $$(VIEWS_DIR)/$(1).spef
	@mv $$@.new $$@

# The abstract's pin windows, filled from the partition's GDS, in a step of
# its own, so that a change to the fill does not write the timing views again
$$(VIEWS_DIR)/$(1).windows.stamp: $$(VIEWS_DIR)/$(1).raw.lef FORCE
	$$(call write_stamp,$$@,$$(VIEWS_DIR)/$(1).raw.lef $$($(1)_BUILD)/final.gds \
	  $(PROJECT_DIR)/flow/pin_windows.py,$(KLAYOUT_PYTHON))

$$(VIEWS_DIR)/$(1).lef: $$(VIEWS_DIR)/$(1).windows.stamp
	@cp $$(VIEWS_DIR)/$(1).raw.lef $$@.new
	@$(KLAYOUT_PYTHON) $(PROJECT_DIR)/flow/pin_windows.py $$@.new $$($(1)_BUILD)/final.gds \
	  $(ASAP7)/KLayout/asap7.lyt
	@mv $$@.new $$@

.PHONY: views-$(1)
views-$(1): $$(VIEWS_DIR)/$(1).lef

.PHONY: synth-$(1) floorplan-$(1) global_place-$(1) place-$(1)
.PHONY: check_global_place-$(1) check_floorplan-$(1) equivalence-$(1) early-$(1)
synth-$(1): $$($(1)_NETLIST)
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
global_place-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
place-$(1): $$($(1)_RESULTS)/3_place.odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Flow of the bank through global placement, for every landing
.PHONY: ci-flow
ci-flow: check_global_place-mmu_bank check_floorplan-mmu_bank equivalence-mmu_bank early-mmu_bank

# Job of the equivalence check
# An x that the reference holds (findings x, undriven, full_case or
# parallel_case) may take any value in the netlist, so those findings are
# printed. $(1) folder, $(2) level, $(3) libraries
define equivalence_job
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/inputs/reference.found || true
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  printf "liberty_files: ["; printf "'%s', " $(3) | sed 's/, $$//'; echo "]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/inputs/reference.found; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef

# Run a command into a log, and show the log's end if it fails
# $(1) log, $(2) command
define logged
	@$(2) > $(1) 2>&1 || { tail -30 $(1); echo "See $(1)"; exit 1; }
endef

# Write a DEF, and a netlist if asked, from a database
# $(1) database, $(2) DEF, $(3) netlist
define write_def
	@DATABASE=$(1) DEF_OUT=$(2) NETLIST_OUT=$(3) NETLIST_REMOVE= \
	  $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(PROJECT_DIR)/tools/write_views.tcl > $(basename $(2)).views.log 2>&1 \
	  || { tail -20 $(basename $(2)).views.log; exit 1; }
endef

# Time a stage at SS for setup and at FF for hold
# $(1) database, $(2) report, $(3) level, $(4) clocks (ideal or propagated),
# $(5) parasitics file, if extracted
define stage_timing
	@SLOW_LIBS='$(call corner_libs,SS) $(call macro_libs,$(3))' FAST_LIBS='$(call corner_libs,FF) $(call macro_libs,$(3))' \
	DATABASE=$(1) SDC=$(PROJECT_DIR)/constraints/$(3)_func.sdc RC_SETTINGS=$(ASAP7)/setRC.tcl \
	CLOCKS=$(or $(4),ideal) SPEF=$(5) \
	  $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(PROJECT_DIR)/flow/report_timing.tcl > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
	@grep -E '^(Stage|setup|hold)' $(2)
endef

# Draw a layout from its DEF
# $(1) DEF, $(2) picture, $(3) level
define layout_picture
	@echo "Picture: $(2)"
	@QT_QPA_PLATFORM=offscreen DEF_IN=$(1) PICTURE_OUT=$(2) LEFS='$(SYNTH_CELL_LEFS) $(call macro_lefs,$(3))' \
	  $(PICTURE_TOOL) -no_init -threads $(THREADS) -exit $(PROJECT_DIR)/flow/layout_picture.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -20 $(basename $(2)).log; exit 1; }
endef
