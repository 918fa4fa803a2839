# Suir-MMU build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD := build
THREADS ?= 4
export TMPDIR ?= /tmp

.PHONY: all test unit bench model designs designs-check lint early ci-flow signoff clean

all: test

# Tool commands live in the tools folder
include tools/sim.mk
include tools/unit.mk
include tools/flow.mk
include tools/top.mk
include tools/gate.mk
include tools/targets.mk
include tools/views.mk
include model/model.mk
include eco/eco.mk
include tools/eco_sim.mk
include tools/eco_flow.mk

# Early sign-off of every level; the top is placed on views of the placed
# partitions
.PHONY: early early-suir_mmu partition-views
partition-views: views-mmu_bank views-mmu_qm

early-suir_mmu: partition-views
	$(MAKE) --no-print-directory top-early

early: early-mmu_bank early-mmu_qm early-suir_mmu

# Release sign-off
# Build every level of both revisions from the sources, then run the whole
# sign-off of each, one at a time. Every run goes on when one fails, and the
# target fails if any did.
SIGNOFF_CONFIGS = mmu_bank mmu_qm suir_mmu mmu_qm_eco_a suir_mmu_eco

signoff:
	$(MAKE) --no-print-directory final-mmu_bank final-mmu_qm partition-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory eco-sources eco-layout views
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: $$config"; \
	  signoff run signoff/$$config.toml > $(BUILD)/signoff-$$config.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff-$$config.log; \
	done; exit $$status

# Regenerate the design descriptions
designs:
	python3 scripts/write_design_json.py

designs-check:
	python3 scripts/write_design_json.py --check

# Lint the whole design
LINT_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/suir_mmu.json"))["files"]))')

lint: $(BENCH_CELLS)
	@mkdir -p $(BUILD)/lint
	@echo "lint: whole design"
	@printf '`verilator_config\nlint_off -file "*/kit_cells.v"\n' > $(BUILD)/lint/cells.vlt
	@verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --top-module suir_mmu \
	  $(BUILD)/lint/cells.vlt $(BENCH_CELLS) $(LINT_FILES) macros/*.v > $(BUILD)/lint/lint.log 2>&1 \
	  || { grep -B2 -A6 -E '%(Error|Warning)' $(BUILD)/lint/lint.log | head -60; exit 1; }
	@if grep -q '%Warning' $(BUILD)/lint/lint.log; then grep '%Warning' $(BUILD)/lint/lint.log; exit 1; fi
	@echo "lint: clean"

# Run every test that CI runs on the sources
test: designs-check lint unit bench

# Known misses
# Each run shows an open fault of the RTL and fails until the fault is fixed. No default run, CI or
# sign-off selects them. A failed run prints the first log line that names an instance of the design
# (an RTL assertion) and the testbench's first error. An assertion stops the simulation with a nonzero
# status, so the shell must not stop on errors here.
KNOWN_MISSES := +test=link_queue_overflow,+seed=1

.PHONY: known-misses
known-misses: $(BENCH_PROGRAM)
	@set +e; failed=0; \
	$(foreach run,$(KNOWN_MISSES),$(call bench_run,$(BENCH_PROGRAM),$(run),) \
	  grep -m1 '$(BENCH_TOP)\.dut' $$log | sed 's/^/     /' || true; \
	  grep -m1 '^ERROR' $$log | sed 's/^/     /' || true;) \
	exit $$failed

clean:
	rm -rf $(BUILD)/bench $(BUILD)/unit $(BUILD)/lint
