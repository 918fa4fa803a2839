# Gate-level simulations in the simulator (Poppy)

GATE_DIR ?= $(BUILD)/gate
GATE_THREADS ?= 3
GATE_KIT = $(FLOW_HOME)/platforms/asap7

# Netlists: the final ones unless GATE_STAGE=placed
GATE_STAGE ?= final
ifeq ($(GATE_STAGE),placed)
BANK_NETLIST ?= $(BUILD)/flow/mmu_bank/orfs/results/asap7/mmu_bank/base/3_place.v
QM_NETLIST ?= $(BUILD)/flow/mmu_qm/orfs/results/asap7/mmu_qm/base/3_place.v
TOP_NETLIST ?= $(BUILD)/flow/suir_mmu/3_place.v
else
BANK_NETLIST ?= $(BUILD)/flow/mmu_bank/final.v
QM_NETLIST ?= $(BUILD)/flow/mmu_qm/final.v
TOP_NETLIST ?= $(BUILD)/flow/suir_mmu/final.v
endif

mmu_bank_GATE_NETLISTS = $(BANK_NETLIST)
mmu_qm_GATE_NETLISTS = $(QM_NETLIST)
suir_mmu_GATE_NETLISTS = $(TOP_NETLIST) $(BANK_NETLIST) $(QM_NETLIST)
mmu_bank_GATE_MACROS = macros/fakeram_256x128.v macros/fakeram_256x64.v macros/fakeregfile_128x64.v
mmu_qm_GATE_MACROS = macros/fakeregfile_32x46.v
suir_mmu_GATE_MACROS = $(sort $(wildcard macros/*.v))
mmu_bank_SCAN_CLOCKS = 0=clk 1=clk 2=clk 3=clk
mmu_qm_SCAN_CLOCKS = 0=clk 1=clk 2=clk 3=clk
suir_mmu_SCAN_CLOCKS = 0=clk 1=clk 2=clk 3=clk 4=ring_clk

# Cell models
# The kit's combinational models serve RVT, and copies with the LVT and SLVT names serve those. Flops and the
# clock gate have models of the project's own, because the kit's sequential UDPs race in zero delay.
GATE_CELL_DIR = $(GATE_DIR)/cells
GATE_KIT_MODELS = $(addprefix $(GATE_KIT)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
GATE_MODELS = $(GATE_KIT)/verilog/stdcell/empty.v $(GATE_CELL_DIR)/kit_R.v $(GATE_CELL_DIR)/kit_L.v $(GATE_CELL_DIR)/kit_SL.v \
	tests/gate/kit_sequential.v $(BENCH_CELLS)
GATE_LEFS = $(GATE_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(GATE_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(GATE_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(addprefix $(GATE_KIT)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef fakeregfile_32x46.lef)

$(GATE_CELL_DIR)/kit_R.v: $(GATE_KIT_MODELS)
	@mkdir -p $(@D)
	cat $^ > $@

$(GATE_CELL_DIR)/kit_L.v: $(GATE_CELL_DIR)/kit_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(GATE_CELL_DIR)/kit_SL.v: $(GATE_CELL_DIR)/kit_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

GATE_CELL_FILES = $(GATE_CELL_DIR)/kit_R.v $(GATE_CELL_DIR)/kit_L.v $(GATE_CELL_DIR)/kit_SL.v $(BENCH_CELLS)

# Stop with a FAIL line when a netlist is missing
define gate_need
	@for file in $(1); do \
	  if [ ! -f $$file ]; then echo "FAIL: netlist $$file is missing"; exit 1; fi; \
	  echo "netlist: $$file ($$(date -r $$file '+%F %T'))"; \
	done
endef

# Run a simulation into a log, showing the lines that match a pattern as they come, and pass only on
# exit status 0 with the pass line present and no failure line
# $(1) command, $(2) log, $(3) pattern shown, $(4) pass line, $(5) failure pattern
define gate_run
	@{ /usr/bin/time -f 'run: %e s, %M kB' $(1) 2>&1; echo "exit status $$?"; } | tee $(2) \
	  | grep --line-buffered -E '$(3)|^run: |^exit status|error:|^ERROR' || true
	@if grep -q '^exit status 0$$' $(2) && grep -q '^$(4)' $(2) && ! grep -qE '$(5)' $(2); then \
	  echo "PASS $(notdir $(2:.log=))"; else echo "FAIL $(notdir $(2:.log=)), see $(2)"; exit 1; fi
endef

.PHONY: scan-shift four-state four-state-rtl gate-workload gate-build gate-simulations

gate-simulations: scan-shift four-state gate-workload

# Scan shift
# The chain table comes from the netlists, unless SCAN_TABLE names one already written.
SCAN_TABLE ?=
SCAN_LEVELS = mmu_bank mmu_qm suir_mmu

define scan_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(GATE_CELL_FILES)
	$$(call gate_need,$$($(1)_GATE_NETLISTS))
	@mkdir -p $(GATE_DIR)/scan-$(1)
	@if [ -n "$(SCAN_TABLE)" ]; then \
	  echo "scan trace: chain table $(SCAN_TABLE)"; cp $(SCAN_TABLE) $(GATE_DIR)/scan-$(1)/scan_chains.svh; \
	else \
	  python3 tests/gate/scan_chains.py --top $(1) $$(addprefix --netlist ,$$($(1)_GATE_NETLISTS)) \
	    $$(addprefix --lef ,$(GATE_LEFS)) $$(addprefix --clock ,$$($(1)_SCAN_CLOCKS)) \
	    --table $(GATE_DIR)/scan-$(1)/scan_chains.svh --members $(GATE_DIR)/scan-$(1)/members.txt \
	    | tee $(GATE_DIR)/scan-$(1)/trace.log || { echo "FAIL scan-shift-$(1): chain trace"; exit 1; }; \
	fi
	$$(call gate_run,poppy sim $(GATE_MODELS) $$($(1)_GATE_MACROS) $$($(1)_GATE_NETLISTS) tests/gate/scan_shift_tb.sv \
	  +incdir+$(GATE_DIR)/scan-$(1) --top scan_shift_tb --timescale 1ns/1ps -nospecify --seed 1 \
	  --threads $(GATE_THREADS) --build-threads $(GATE_THREADS),$(GATE_DIR)/scan-$(1)/scan-shift-$(1).log,^scan shift|^SCAN SHIFT,SCAN SHIFT PASS,^SCAN SHIFT FAIL)
endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_rules,$(level))))

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

# Four-state run
# The top's netlist with the partitions' runs from unknown registers and memories through both resets
# and the workload's traffic, and a monitor bound into the top fails on any unknown control output.
# The testbench's own checks stay on, so a wrong cell fails the run as well. With the RTL of a level in
# place of its netlist, FOUR_STATE_OPTIONS=--no-assert leaves out that RTL's assertions, which fire
# before the reset has reached their flops.
FOUR_STATE_CYCLES ?= 2000
FOUR_STATE_TEST ?= +test=workload +seed=1
FOUR_STATE_OPTIONS ?=
GATE_BENCH_FILES = rtl/lib/mmu_pkg.sv tb/mmu_ref_model.sv tb/suir_mmu_tb.sv
FOUR_STATE_ARGS = $(FOUR_STATE_OPTIONS) --top suir_mmu_tb --timescale 1ns/1ps --seed 1 --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
	$(FOUR_STATE_TEST) +period_ns=$(BENCH_PERIOD) +control_cycles=$(FOUR_STATE_CYCLES)

four-state: $(GATE_CELL_FILES)
	$(call gate_need,$(suir_mmu_GATE_NETLISTS))
	@mkdir -p $(GATE_DIR)/four-state
	$(call gate_run,poppy sim $(GATE_MODELS) $(suir_mmu_GATE_MACROS) $(suir_mmu_GATE_NETLISTS) $(GATE_BENCH_FILES) \
	  tests/gate/control_monitor.sv -nospecify $(FOUR_STATE_ARGS),$(GATE_DIR)/four-state/four-state.log,^control monitor|^FOUR STATE,FOUR STATE PASS,BENCH FAIL)

# The same on the RTL; the design's own assertions are left out, because some fire before the reset
# has reached their flops
FOUR_STATE_RTL_FILES ?= $(BENCH_FILES)

four-state-rtl: $(BENCH_CELLS)
	@mkdir -p $(GATE_DIR)/four-state-rtl
	$(call gate_run,poppy sim $(BENCH_CELLS) $(FOUR_STATE_RTL_FILES) tests/gate/control_monitor.sv --no-assert \
	  $(FOUR_STATE_ARGS),$(GATE_DIR)/four-state-rtl/four-state-rtl.log,^control monitor|^FOUR STATE,FOUR STATE PASS,BENCH FAIL)

# Workload on the netlists
# Zero delay, registers and memories from random values, scan_en held low by the testbench.
GATE_WORKLOAD_RUNS = +test=workload,+seed=1 +test=directed,+seed=1
GATE_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j $(GATE_THREADS) --top-module suir_mmu_tb
GATE_PROGRAM = $(GATE_DIR)/workload/obj/Vsuir_mmu_tb

gate-build: $(GATE_CELL_FILES)
	$(call gate_need,$(suir_mmu_GATE_NETLISTS))
	@mkdir -p $(GATE_DIR)/workload
	@echo "gate workload: building the netlists with the testbench"
	@/usr/bin/time -f 'build: %e s, %M kB' poppy verilate $(GATE_FLAGS) -Mdir $(GATE_DIR)/workload/obj \
	  $(GATE_MODELS) $(suir_mmu_GATE_MACROS) $(suir_mmu_GATE_NETLISTS) $(GATE_BENCH_FILES) \
	  > $(GATE_DIR)/workload/build.log 2>&1 || { grep -A4 '%Error' $(GATE_DIR)/workload/build.log | head -40; \
	  echo "FAIL gate-build, see $(GATE_DIR)/workload/build.log"; exit 1; }
	@tail -1 $(GATE_DIR)/workload/build.log

gate-workload: gate-build
	@failed=0; \
	for run in $(GATE_WORKLOAD_RUNS); do \
	  args=$$(echo $$run | tr , ' '); \
	  log=$(GATE_DIR)/workload/run.$$(echo $$run | tr -d + | tr ,= __).log; \
	  echo "gate workload: $$args"; \
	  /usr/bin/time -f 'run: %e s, %M kB' $(GATE_PROGRAM) +verilator+rand+reset+2 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  grep -E '^(\[[0-9]+\]|FIGURE|run:)' $$log | sed 's/^/  /'; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^run: ' -e '^Command exited' -e '^poppy: ' -e '^ *$$' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "PASS gate $$args"; \
	  else echo "FAIL gate $$args: $$last"; failed=1; fi; \
	done; \
	exit $$failed
