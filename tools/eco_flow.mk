# ECO layouts on the routed databases

ECO_FLOW ?= $(PROJECT_DIR)/build/eco-flow
ECO_RTL ?= $(PROJECT_DIR)/build/eco
ECO_GATE ?= $(PROJECT_DIR)/build/eco-gate
ECO_SIGNOFF ?= build/eco-signoff
ECO_PATCH_SETUP_MARGIN ?= 15
# Slew margin, in percent of the limit, for the nets that the patch leaves over it
ECO_PATCH_SLEW_MARGIN ?= 20
# Sites kept free beside a new cell for the padding of its neighbours
ECO_PATCH_PAD_SITES ?= 4
KLAYOUT ?= klayout
KLAYOUT_PYTHON ?= /opt/eda/bin/python3
ECO_PYTHON ?= python3

# Cells that the sweep, the netlists and the generator leave out or use
ECO_FILL_CELLS = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
ECO_NETLIST_REMOVE = TAPCELL_ASAP7_75t_R $(ECO_FILL_CELLS)
ECO_CELL_GDS = $(foreach vt,R L,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_VT = RVT LVT
eco_libs = $(let SYNTH_VT,$(ECO_VT),$(call corner_libs,$(1)))
ECO_CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Revision eco_a: ECO A on the queue manager
eco_a_LEVEL = mmu_qm
eco_a_DIR = $(ECO_FLOW)/eco_a
eco_a_SOURCES = $(ECO_RTL)/eco_a/rtl/lib/mmu_pkg.sv \
  $(filter-out %/mmu_pkg.sv,$(sort $(wildcard $(ECO_RTL)/eco_a/rtl/lib/*.sv))) \
  $(sort $(wildcard $(ECO_RTL)/eco_a/rtl/qm/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_RTL)/eco_a/rtl/qm/*.sv)))
eco_a_SDC = $(mmu_qm_SDC)
eco_a_SYNTH_LIBS = $(SYNTH_CELL_LIBS) $(call macro_libs,mmu_qm)
eco_a_SYNTH_LEFS = $(SYNTH_CELL_LEFS) $(call macro_lefs,mmu_qm)
eco_a_START = $(mmu_qm_RESULTS)/6_final.odb
eco_a_LAYOUT_LEFS =
eco_a_SLOW_LIBS = $(call eco_libs,SS) $(call macro_libs,mmu_qm)
eco_a_FAST_LIBS = $(call eco_libs,FF) $(call macro_libs,mmu_qm)
eco_a_GDS_LEFS = $(ECO_CELL_LEFS) $(call macro_lefs,mmu_qm)
eco_a_GDS_CELLS = $(ECO_CELL_GDS)
eco_a_ROUTING = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLK_ROUTING_LAYER=M4
eco_a_CLOCKS = 'clk'
eco_a_EQUIVALENCE_RULES =
eco_a_NEEDS =
eco_a_SIGNOFF_NEEDS =
eco_a_SCAN_NETLISTS = QM_NETLIST=$(eco_a_DIR)/final.v
eco_a_SCAN_LEVELS = mmu_qm
eco_a_CONFIG = signoff/mmu_qm_eco_a.toml
eco_a_DONT_USE = $(LAYOUT_DONT_USE)
eco_a_FILL_CELLS = $(ECO_FILL_CELLS)
eco_a_NETLIST_REMOVE = $(ECO_NETLIST_REMOVE)
eco_a_PATCH_OPTIONS =
eco_a_LAYOUT_OPTIONS =

# Revision eco: ECO B on the top, with the queue manager of eco_a
ECO_QM_VIEWS = $(VIEWS_OUT)/eco/mmu_qm
ECO_PARTITION_LEFS = $(PROJECT_DIR)/$(PARTITION_VIEWS)/mmu_bank.lef $(ECO_QM_VIEWS)/mmu_qm.lef
eco_SOURCES = $(ECO_RTL)/eco/rtl/lib/mmu_pkg.sv \
  $(filter-out %/mmu_pkg.sv %/mmu_ram_256x128.sv %/mmu_ram_256x64.sv %/mmu_regfile_128x64.sv %/mmu_regfile_32x46.sv, \
    $(sort $(wildcard $(ECO_RTL)/eco/rtl/lib/*.sv))) \
  $(sort $(wildcard $(ECO_RTL)/eco/rtl/top/*.sv))
eco_LEVEL = suir_mmu
eco_DIR = $(ECO_FLOW)/eco
eco_SDC = $(PROJECT_DIR)/$(TOP_SDC)
eco_SYNTH_LIBS = $(SYNTH_SLOW_LIBS) $(PROJECT_DIR)/$(PARTITION_VIEWS)/mmu_bank_slow.lib $(ECO_QM_VIEWS)/mmu_qm_slow.lib
eco_SYNTH_LEFS = $(TECH_LEF) $(SC_LEFS) $(ECO_PARTITION_LEFS)
eco_START = $(TOP_BUILD)/6_final.odb
eco_LAYOUT_LEFS = $(TECH_LEF) $(SC_LEFS) $(ECO_PARTITION_LEFS)
eco_SLOW_LIBS = $(SLOW_LIBS) $(PROJECT_DIR)/$(PARTITION_VIEWS)/mmu_bank_slow.lib $(ECO_QM_VIEWS)/mmu_qm_slow.lib
eco_FAST_LIBS = $(FAST_LIBS) $(PROJECT_DIR)/$(PARTITION_VIEWS)/mmu_bank_fast.lib $(ECO_QM_VIEWS)/mmu_qm_fast.lib
eco_GDS_LEFS = $(TECH_LEF) $(SC_LEFS) $(ECO_PARTITION_LEFS)
eco_GDS_CELLS = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(mmu_bank_BUILD)/final.gds \
  $(eco_a_DIR)/final.gds
eco_ROUTING = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 PARTITION_CORNERS=1
eco_CLOCKS = 'clk', 'ring_clk'
# Glitches on the two clocks and their crossings are not judged here
eco_EQUIVALENCE_RULES = control_rule: off
eco_NEEDS = $(ECO_QM_VIEWS)/mmu_qm.lef $(ECO_QM_VIEWS)/mmu_qm_slow.lib $(ECO_QM_VIEWS)/mmu_qm_fast.lib
eco_SIGNOFF_NEEDS = $(ECO_QM_VIEWS)/mmu_qm_typical.lib
eco_SCAN_NETLISTS = TOP_NETLIST=$(eco_DIR)/final.v QM_NETLIST=$(eco_a_DIR)/final.v
eco_SCAN_LEVELS = suir_mmu
eco_CONFIG = signoff/suir_mmu_eco.toml
# The repair may take SLVT, as the top's routed repair does
# Sizing on RVT and LVT alone left ECO B 47 ps short (eco-b-3), and the
# buffers that closed it were 233 cells over the budget of added cells.
eco_DONT_USE = $(filter-out *_ASAP7_75t_SL,$(DONT_USE_CELLS))
eco_FILL_CELLS = $(FILL_CELLS)
eco_NETLIST_REMOVE = $(NETLIST_REMOVE_CELLS)
# The same-bank conflict shows in no random pattern, so the patch search
# starts from the solver's witnesses of the change
eco_PATCH_OPTIONS = --witnesses 128
# New cells gather beside their loads, and the new register keeps off the
# leaf nets behind the outN_ready cones' later clock
eco_LAYOUT_OPTIONS = ECO_AIM=loads ECO_CLOCK_AVOID='ready_skew*'

ECO_REVISIONS_BUILT = eco_a eco

# Rules of one revision
# $(1) revision
define eco_rules

# Synthesis of the patched RTL
# The script of the base keeps every register by name, so that the changed
# cones can be matched register by register.
$$($(1)_DIR)/synth.stamp: $(ECO_COPIES)/$(1)/stamp $$($(1)_NEEDS) FORCE
	@mkdir -p $$(@D)
	$$(call write_stamp,$$@,$$($(1)_SOURCES) $(PROJECT_DIR)/tools/synth.tcl $$($(1)_SDC) $$($(1)_SYNTH_LIBS) \
	  $$($(1)_SYNTH_LEFS),$(SYNTH_TOOL) $(THREADS))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.stamp
	@echo "$(1): synthesis of the patched RTL"
	@rm -rf $$(@D)/synth && mkdir -p $$(@D)/synth/stages $$(@D)/synth/reports
	@cd $(PROJECT_DIR) && SYNTH_TOP=$$($(1)_LEVEL) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_SOURCES='$$($(1)_SOURCES)' SYNTH_LIBS='$$($(1)_SYNTH_LIBS)' SYNTH_LEFS='$$($(1)_SYNTH_LEFS)' \
	SYNTH_STAGES=$$(@D)/synth/stages SYNTH_REPORTS=$$(@D)/synth/reports SYNTH_NETLIST=$$@.new \
	  $(SYNTH_TOOL) $(PROJECT_DIR)/tools/synth.tcl > $$(@D)/synth/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth/synth.log; exit 1; }
	@mv $$@.new $$@
	@grep -h 'FLOW-040' $$(@D)/synth/synth.log || true

# Patch, placement and routing on a copy of the routed database
$$($(1)_DIR)/layout.stamp: $$($(1)_DIR)/synth.v $$($(1)_NEEDS) FORCE
	$$(call write_stamp,$$@,$$($(1)_START) $$($(1)_DIR)/synth.v $$($(1)_SDC) $$($(1)_SLOW_LIBS) $$($(1)_FAST_LIBS) \
	  $$($(1)_LAYOUT_LEFS) $$($(1)_GDS_CELLS) $(PROJECT_DIR)/scripts/eco_patch.py $$(wildcard $(PROJECT_DIR)/flow/eco/*.tcl) \
	  $(PROJECT_DIR)/tools/write_views.tcl $(LAYOUT_HOOKS),$(LAYOUT_TOOL) $(THREADS) $(ECO_PATCH_SETUP_MARGIN) $(ECO_PATCH_SLEW_MARGIN) $(ECO_PATCH_PAD_SITES) $$($(1)_ROUTING) $$($(1)_DONT_USE) $$($(1)_FILL_CELLS) $$($(1)_PATCH_OPTIONS) $$($(1)_LAYOUT_OPTIONS))

$$($(1)_DIR)/final.def: $$($(1)_DIR)/layout.stamp
	@echo "$(1): patch of the routed $$($(1)_LEVEL)"
	@rm -f $$@
	@cp $$($(1)_START) $$(@D)/start.odb
	@rm -rf $$(@D)/solver && mkdir -p $$(@D)/solver
	@DATABASE=$$(@D)/start.odb DEF_OUT=$$(@D)/start.def NETLIST_OUT=$$(@D)/start.v NETLIST_REMOVE='$$($(1)_NETLIST_REMOVE)' \
	  $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(PROJECT_DIR)/tools/write_views.tcl > $$(@D)/start.log 2>&1 \
	  || { tail -20 $$(@D)/start.log; exit 1; }
	@$(ECO_PYTHON) $(PROJECT_DIR)/scripts/eco_patch.py --routed $$(@D)/start.v --def $$(@D)/start.def \
	  --synthesized $$(@D)/synth.v $$(addprefix --liberty ,$$($(1)_SLOW_LIBS)) --prefix $(1) \
	  --constant scan_en=0 --ignore-port 'scan_out*' --scan-flop DFFHQN=SDFH --flavour _75t_R=_75t_L $$($(1)_PATCH_OPTIONS) \
	  --work $$(@D)/solver --edits $$(@D)/edits.txt --report $$(@D)/patch.rpt | tee $$(@D)/patch.log | grep -v '^eco patch:   '
	@echo "$(1): placement and routing of the patch"
	@cd $$(@D) && START=start.odb EDITS=edits.txt OUT_DIR=. LEFS='$$($(1)_LAYOUT_LEFS)' \
	SLOW_LIBS='$$($(1)_SLOW_LIBS)' FAST_LIBS='$$($(1)_FAST_LIBS)' SDC=$$($(1)_SDC) \
	RC_SETTINGS=$(ASAP7)/setRC.tcl FASTROUTE_TCL=$(ASAP7)/fastroute.tcl RCX_RULES=$(ASAP7)/rcx_patterns.rules \
	DONT_USE='$$($(1)_DONT_USE)' FILL_CELLS='$$($(1)_FILL_CELLS)' NETLIST_REMOVE='$$($(1)_NETLIST_REMOVE)' SETUP_MARGIN=$(ECO_PATCH_SETUP_MARGIN) SLEW_MARGIN=$(ECO_PATCH_SLEW_MARGIN) PAD_SITES=$(ECO_PATCH_PAD_SITES) $$($(1)_ROUTING) $$($(1)_LAYOUT_OPTIONS) \
	  $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(PROJECT_DIR)/flow/eco/eco_layout.tcl > eco.log 2>&1 \
	  || { tail -30 eco.log; echo "See $$(@D)/eco.log"; exit 1; }
	@grep -h -E '^eco:|Number of violations' $$(@D)/eco.log | tail -12
	@echo "$(1): GDS"
	@$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $$(@D)/klayout.lyt --lef-files $$($(1)_GDS_LEFS) --reference-dir $$(@D) --map-files > $$(@D)/gds.log 2>&1
	@cd $$(@D) && GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$$($(1)_LEVEL) -rd in_def=eco.def \
	  -rd in_files='$$($(1)_GDS_CELLS)' -rd seal_file= -rd out_file=final.new.gds -rd tech_file=klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	@mv $$(@D)/final.new.gds $$(@D)/final.gds
	@grep -h -E 'orphan|ERROR' $$(@D)/gds.log || true
	@mv $$(@D)/eco.def $$@

# Equivalence: the netlist against the patched synthesis register by
# register, then against the patched RTL as the base's check runs
$(1)_EQUIVALENCE = $$(shell realpath -m $$($(1)_DIR))/equivalence
eco-equivalence-$(1): $$($(1)_DIR)/final.def
	@echo "$(1): equivalence of the patched layout"
	@rm -rf $$($(1)_EQUIVALENCE) && mkdir -p $$($(1)_EQUIVALENCE)/inputs $$($(1)_EQUIVALENCE)/paired/inputs
	@tclsh $(PROJECT_DIR)/tools/drop_ports.tcl $$($(1)_DIR)/final.v $$($(1)_EQUIVALENCE)/inputs/netlist.v scan_out
	@cp $$($(1)_EQUIVALENCE)/inputs/netlist.v $$($(1)_EQUIVALENCE)/paired/inputs/netlist.v
	@tclsh $(PROJECT_DIR)/tools/drop_ports.tcl $$($(1)_DIR)/synth.v $$($(1)_EQUIVALENCE)/paired/inputs/synth.v scan_out
	@{ echo "input_paths: [inputs/synth.v, inputs/netlist.v]"; \
	  echo "verilog_design1_top: $$($(1)_LEVEL)"; echo "verilog_design2_top: $$($(1)_LEVEL)"; \
	  printf "liberty_files: ["; printf "'%s', " $$($(1)_SLOW_LIBS) | sed 's/, $$$$//'; echo "]"; \
	  echo "registers: paired"; echo "mode: strict"; echo "control_rule: off"; \
	  echo "clock: [$$($(1)_CLOCKS)]"; echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; echo "log_file: eqcheck.log"; } > $$($(1)_EQUIVALENCE)/paired/job.yaml
	@cd $$($(1)_EQUIVALENCE)/paired && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$$$$?; \
	  grep -h 'Verdict' eqcheck.out | sed 's/^.*Verdict/paired with the synthesis: Verdict/'; [ $$$$status -eq 0 ]
	@cd $(PROJECT_DIR) && $(SYNTH_TOOL) ref --top $$($(1)_LEVEL) $$(addprefix --lib ,$$($(1)_SYNTH_LIBS)) --remove-port scan_out \
	  --findings $$($(1)_EQUIVALENCE)/inputs/reference.found -o $$($(1)_EQUIVALENCE)/inputs/reference.v \
	  $$($(1)_SOURCES) > $$($(1)_EQUIVALENCE)/reference.log 2>&1 \
	  || { tail -20 $$($(1)_EQUIVALENCE)/reference.log; exit 1; }
	@cp -r $$($(1)_DIR)/synth/stages $$($(1)_EQUIVALENCE)/inputs/stages
	$$(call equivalence_job,$$($(1)_EQUIVALENCE),$$($(1)_LEVEL),$$($(1)_SLOW_LIBS))
	@sed -i "s/^clock: .*/clock: [$$($(1)_CLOCKS)]/" $$($(1)_EQUIVALENCE)/job.yaml
	@$$(if $$($(1)_EQUIVALENCE_RULES),echo '$$($(1)_EQUIVALENCE_RULES)' >> $$($(1)_EQUIVALENCE)/job.yaml,true)
	@cd $$($(1)_EQUIVALENCE) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$$$$?; \
	  grep -h 'Verdict' eqcheck.out | sed 's/^.*Verdict/with the patched RTL: Verdict/'; exit $$$$status

# Scan shift through the chains of the patched netlists
eco-scan-shift-$(1): $$($(1)_DIR)/final.def
	@$$(MAKE) --no-print-directory $$(addprefix scan-shift-,$$($(1)_SCAN_LEVELS)) \
	  $$($(1)_SCAN_NETLISTS) GATE_DIR=$(ECO_GATE)/$(1)

# Sign-off of the patch: equivalence, the frozen parts and slack
eco-signoff-$(1): $$($(1)_DIR)/final.def $$($(1)_SIGNOFF_NEEDS)
	cd $(PROJECT_DIR) && signoff run $$($(1)_CONFIG) --only equiv,frozen,slack --out $(ECO_SIGNOFF)-$(1)

.PHONY: eco-synth-$(1) eco-layout-$(1) eco-equivalence-$(1) eco-scan-shift-$(1) eco-signoff-$(1)
eco-synth-$(1): $$($(1)_DIR)/synth.v
eco-layout-$(1): $$($(1)_DIR)/final.def
endef

$(foreach revision,$(ECO_REVISIONS_BUILT),$(eval $(call eco_rules,$(revision))))

.PHONY: eco-layout eco-equivalence eco-scan-shift
eco-layout: eco-layout-eco_a eco-layout-eco
eco-equivalence: eco-equivalence-eco_a eco-equivalence-eco
eco-scan-shift: eco-scan-shift-eco_a eco-scan-shift-eco

# Four-state run and workload on the final netlists of the ECO revision: the ECO B top, the ECO A
# queue manager and the bank, with the testbench and reference model of the patched copy. Besides
# the base's workload and directed runs, the conflict run times the same-bank fairness rule on
# the netlists.
ECO_GATE_BENCH_FILES = $(addprefix $(ECO_RTL)/eco/,rtl/lib/mmu_pkg.sv tb/mmu_ref_model.sv tb/suir_mmu_tb.sv)
ECO_GATE_WORKLOAD_RUNS = +test=workload,+seed=1 +test=directed,+seed=1 +test=conflict,+seed=2

.PHONY: eco-gate-simulations
eco-gate-simulations: $(eco_DIR)/final.def $(eco_a_DIR)/final.def
	@$(MAKE) --no-print-directory four-state gate-workload $(eco_SCAN_NETLISTS) GATE_DIR=$(ECO_GATE)/eco \
	  GATE_BENCH_FILES="$(ECO_GATE_BENCH_FILES)" GATE_WORKLOAD_RUNS="$(ECO_GATE_WORKLOAD_RUNS)"
