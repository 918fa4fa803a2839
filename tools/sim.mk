# Testbench in the simulator (Poppy)

BUILD ?= build
THREADS ?= 4
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := suir_mmu_tb
BENCH_DESIGN := designs/suir_mmu.json
BENCH_PERIOD := 1.0

# File list of the RTL and the bench, as the design description gives it
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

# One entry per line of tb/runs.txt, with commas for the spaces between plusargs
BENCH_RUNS := $(shell sed -e '/^\#/d' -e '/^ *$$/d' -e 's/ \+/,/g' tb/runs.txt)

# The kit's clock gate, which the sign-off models from Liberty, as a latch and an AND
BENCH_CELLS := $(BENCH_DIR)/kit_cells.v

$(BENCH_CELLS):
	mkdir -p $(@D)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg open;' '  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;' '  assign GCLK = CLK & open;' \
	  'endmodule' > $@

# Options as the sign-off builds the bench in Verilator; poppy verilate takes the same
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 \
	-j $(THREADS) --top-module $(BENCH_TOP)
BENCH_PROGRAM := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# A run passes when its last line, ahead of the simulator's own report, is BENCH PASS
define bench_run
	args=$$(echo "$(2)" | tr , ' '); \
	name=$$(echo "$(2)" | tr -d + | tr ,= __); \
	log=$(BENCH_DIR)/$(3)run.$$name.log; \
	start=$$(date +%s%N); \
	$(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^poppy: ' -e '^ *$$' $$log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	  printf 'PASS %-28s %6d ms\n' "$$args" $$took; \
	else \
	  printf 'FAIL %-28s %6d ms  %s\n' "$$args" $$took "$$last"; \
	  failed=1; \
	fi; \
	grep '^FIGURE ' $$log | sed 's/^/     /' || true;
endef

.PHONY: bench bench-build bench-one bench-queues bench-four-state bench-random-start

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)
	poppy verilate $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { grep -A4 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

bench: $(BENCH_PROGRAM)
	@failed=0; \
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(BENCH_PROGRAM),$(run),)) \
	exit $$failed

bench-one: $(BENCH_PROGRAM)
	@failed=0; \
	$(call bench_run,$(BENCH_PROGRAM),$(shell echo '$(RUN)' | sed 's/ \+/,/g'),) \
	exit $$failed

# Copies of the package at 48 and 96 queues; the RTL must take NUM_QUEUES from it
BENCH_QUEUE_COUNTS := 48 96

bench-queues: $(BENCH_CELLS)
	@failed=0; \
	for count in $(BENCH_QUEUE_COUNTS); do \
	  folder=$(BENCH_DIR)/queues$$count; \
	  mkdir -p $$folder; \
	  sed "s/NUM_QUEUES = [0-9]*;/NUM_QUEUES = $$count;/" rtl/lib/mmu_pkg.sv > $$folder/mmu_pkg.sv; \
	  files=$$(echo "$(BENCH_FILES)" | sed "s|rtl/lib/mmu_pkg.sv|$$folder/mmu_pkg.sv|"); \
	  poppy verilate $(BENCH_FLAGS) -Mdir $$folder/obj $(BENCH_CELLS) $$files > $$folder/build.log 2>&1 || \
	    { echo "FAIL build at $$count queues, see $$folder/build.log"; failed=1; continue; }; \
	  echo "$$count queues:"; \
	  $(call bench_run,$$folder/obj/V$(BENCH_TOP),+test=admission,queues$$count/) \
	done; \
	exit $$failed

bench-four-state: $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)/four_state
	poppy sim $(BENCH_CELLS) $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 +test=directed +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/four_state/run.log 2>&1; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^poppy: ' -e '^ *$$' $(BENCH_DIR)/four_state/run.log | tail -1); \
	echo "four-state run: $$last"; \
	[ "$$last" = "BENCH PASS" ]

# Registers and memories of the design start random; the design's own assertions are left out,
# because some of them fire before the reset has reached their flops
BENCH_STARTS := 1 2

bench-random-start: $(BENCH_CELLS)
	@mkdir -p $(BENCH_DIR)/random_start
	@failed=0; \
	for start in $(BENCH_STARTS); do \
	  for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr , ' '); \
	    log=$(BENCH_DIR)/random_start/run.$$start.$$(echo $$run | tr -d + | tr ,= __).log; \
	    poppy sim $(BENCH_CELLS) $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps --seed $$start --no-assert \
	      --two-state=random:$$start --two-state-module suir_mmu $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^poppy: ' -e '^ *$$' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ]; then echo "PASS start $$start $$args"; \
	    else echo "FAIL start $$start $$args: $$last"; failed=1; fi; \
	  done; \
	done; \
	exit $$failed
