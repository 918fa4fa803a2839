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
# Builds every level of both revisions from the sources, and runs the whole
# sign-off of each configuration one at a time, in the order below, so that
# each top follows the runs of its partitions. The builds go on beside the
# runs in lanes of their own: a configuration's run starts once its layout
# is built and the run before it has ended. Every run, and the project's own
# checks on the final data, goes on when another fails, and the target fails
# if any of them did. Each lane logs to build/release/, each run to
# build/signoff-NAME.log, and the verdicts stand in build/release/summary.txt.
# SIGNOFF_REVISIONS=base builds and signs off the base revision alone.
# SIGNOFF_RUN_ARGS=--record writes each run's figures to runs/signoff.csv in
# place of comparing them, after a change that moves them.
SIGNOFF_REVISIONS ?= base eco
RELEASE_CONFIGS_base = mmu_bank mmu_qm suir_mmu
RELEASE_CONFIGS_eco = mmu_qm_eco_a suir_mmu_eco
RELEASE_CHECKS_base = targets gate cuts
RELEASE_CHECKS_eco = eco-scan-shift eco-gate eco-cuts eco-flat
SIGNOFF_CONFIGS = $(foreach revision,$(SIGNOFF_REVISIONS),$(RELEASE_CONFIGS_$(revision)))
RELEASE_CHECKS = $(foreach revision,$(SIGNOFF_REVISIONS),$(RELEASE_CHECKS_$(revision)))
RELEASE_DIR = $(BUILD)/release
RELEASE_LANES ?= 4

# Build lanes; each lane's make runs one job at a time
release_make = $(MAKE) --no-print-directory -j1
release-build-mmu_bank:
	@mkdir -p $(RELEASE_DIR)
	$(release_make) final-mmu_bank views-mmu_bank > $(RELEASE_DIR)/build-mmu_bank.log 2>&1
release-build-mmu_qm:
	@mkdir -p $(RELEASE_DIR)
	$(release_make) final-mmu_qm views-mmu_qm > $(RELEASE_DIR)/build-mmu_qm.log 2>&1
release-build-suir_mmu: release-build-mmu_bank release-build-mmu_qm
	$(release_make) top-final > $(RELEASE_DIR)/build-suir_mmu.log 2>&1
release-build-mmu_qm_eco_a: release-build-mmu_qm
	$(release_make) eco-sources-eco_a eco-layout-eco_a > $(RELEASE_DIR)/build-mmu_qm_eco_a.log 2>&1
release-build-suir_mmu_eco: release-build-suir_mmu release-build-mmu_qm_eco_a
	$(release_make) eco-sources eco-layout-eco views-eco-mmu_qm > $(RELEASE_DIR)/build-suir_mmu_eco.log 2>&1
release-views-base: release-build-suir_mmu
	$(release_make) views-base > $(RELEASE_DIR)/views-base.log 2>&1
release-views-eco: release-build-suir_mmu_eco release-views-base
	$(release_make) views-eco > $(RELEASE_DIR)/views-eco.log 2>&1

# Whole runs, one after another
release_previous_mmu_qm = mmu_bank
release_previous_suir_mmu = mmu_qm
release_previous_mmu_qm_eco_a = $(filter suir_mmu,$(SIGNOFF_CONFIGS))
release_previous_suir_mmu_eco = mmu_qm_eco_a

# $(1) configuration
define release_run_rules
.PHONY: release-build-$(1) release-run-$(1)
release-run-$(1): release-build-$(1) $(addprefix release-run-,$(release_previous_$(1)))
	@echo "signoff: $(1) from $$$$(date -u +%H:%M)"
	@signoff run signoff/$(1).toml $(SIGNOFF_RUN_ARGS) > $(BUILD)/signoff-$(1).log 2>&1 || true
	@line=$$$$(tail -1 $(BUILD)/signoff-$(1).log); echo "signoff $(1): $$$$line" | tee $(RELEASE_DIR)/run-$(1).txt
endef
$(foreach config,$(RELEASE_CONFIGS_base) $(RELEASE_CONFIGS_eco),$(eval $(call release_run_rules,$(config))))

# The project's own checks on the final data of each revision
# $(1) name, $(2) build lane, $(3) make targets
define release_check_rules
.PHONY: release-check-$(1)
release-check-$(1): release-build-$(2)
	@$(release_make) $(3) > $(RELEASE_DIR)/check-$(1).log 2>&1 && result=PASS || result=FAIL; \
	  echo "check $(1): $$$$result" | tee $(RELEASE_DIR)/check-$(1).txt
endef
$(eval $(call release_check_rules,targets,suir_mmu,targets-check))
$(eval $(call release_check_rules,gate,suir_mmu,gate-simulations))
$(eval $(call release_check_rules,eco-scan-shift,suir_mmu_eco,eco-scan-shift))
$(eval $(call release_check_rules,eco-gate,suir_mmu_eco,eco-gate-simulations))
$(eval $(call release_check_rules,cuts,suir_mmu,cut-spacing-base))
$(eval $(call release_check_rules,eco-cuts,suir_mmu_eco,cut-spacing-eco))
$(eval $(call release_check_rules,eco-flat,suir_mmu_eco,flat-timing-eco))

.PHONY: release-all release-views-base release-views-eco
release-all: $(addprefix release-run-,$(SIGNOFF_CONFIGS)) $(addprefix release-check-,$(RELEASE_CHECKS)) \
  $(addprefix release-views-,$(SIGNOFF_REVISIONS))

signoff:
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	@echo "release: revisions $(SIGNOFF_REVISIONS), commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), from $$(date -u '+%F %H:%M')"
	@$(MAKE) --no-print-directory $(BENCH_CELLS)
	@$(MAKE) --no-print-directory -k -j $(RELEASE_LANES) release-all && built=1 || built=0; \
	{ for config in $(SIGNOFF_CONFIGS); do \
	    cat $(RELEASE_DIR)/run-$$config.txt 2>/dev/null || echo "signoff $$config: not run, its build failed"; \
	  done; \
	  for check in $(RELEASE_CHECKS); do \
	    cat $(RELEASE_DIR)/check-$$check.txt 2>/dev/null || echo "check $$check: FAIL, not run"; \
	  done; \
	  [ $$built = 1 ] && echo "builds and views: done" || echo "builds and views: FAIL, see $(RELEASE_DIR)/*.log"; \
	} > $(RELEASE_DIR)/summary.txt; \
	echo "== Summary, until $$(date -u '+%F %H:%M')"; cat $(RELEASE_DIR)/summary.txt; \
	[ $$built = 1 ] && [ $$(grep -c 'SIGNOFF PASS' $(RELEASE_DIR)/summary.txt) -eq $(words $(SIGNOFF_CONFIGS)) ] \
	  && ! grep -q ': FAIL' $(RELEASE_DIR)/summary.txt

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

# Cut spacing over the whole of each final layout
# Sign-off's DRC reads a sample of a large die's windows. This check measures
# every pair of cuts on the upper via layers of each level's final layout,
# partitions included, against the kit's minimum spacing. The partitions
# route up to M5 and the top has no V9.
CUT_CHECK = $(KLAYOUT_PYTHON) scripts/check_cut_spacing.py
CUT_DIR = $(BUILD)/cut-spacing
CUT_LAYOUTS_base = mmu_bank:$(FLOW_BUILD)/mmu_bank/final.gds:V4 mmu_qm:$(FLOW_BUILD)/mmu_qm/final.gds:V4 \
  suir_mmu:$(FLOW_BUILD)/suir_mmu/final.gds:V4,V5,V6,V7,V8
CUT_LAYOUTS_eco = mmu_qm_eco_a:$(BUILD)/eco-flow/eco_a/final.gds:V4 \
  suir_mmu_eco:$(BUILD)/eco-flow/eco/final.gds:V4,V5,V6,V7,V8
.PHONY: cut-spacing cut-spacing-base cut-spacing-eco cut-spacing-selftest
cut-spacing: cut-spacing-base cut-spacing-eco
cut-spacing-base cut-spacing-eco: cut-spacing-%:
	@mkdir -p $(CUT_DIR)
	@failed=0; for entry in $(CUT_LAYOUTS_$*); do \
	  IFS=: read -r name gds layers <<< "$$entry"; \
	  echo "== $$name"; \
	  $(CUT_CHECK) $$gds --layers $$layers --report $(CUT_DIR)/$$name.txt || failed=1; \
	done; exit $$failed

# The check on a layout with known faults: it must fail and find each of them
cut-spacing-selftest:
	@mkdir -p $(CUT_DIR)
	@drawn=$$($(KLAYOUT_PYTHON) tests/layout/bad_cuts.py $(CUT_DIR)/bad_cuts.gds); \
	$(CUT_CHECK) $(CUT_DIR)/bad_cuts.gds --report $(CUT_DIR)/bad_cuts.txt > $(CUT_DIR)/bad_cuts.log && status=0 || status=$$?; \
	found=$$(wc -l < $(CUT_DIR)/bad_cuts.txt); \
	if [ $$status -eq 1 ] && [ $$found -eq $$drawn ]; then \
	  echo "cut spacing self-test: PASS, the check failed on the $$drawn faulty pairs drawn"; \
	else echo "cut spacing self-test: FAIL, exit $$status, $$found pairs found of $$drawn drawn"; \
	  cat $(CUT_DIR)/bad_cuts.log; exit 1; fi

# Run every test that CI runs on the sources
test: designs-check lint unit bench cut-spacing-selftest

clean:
	rm -rf $(BUILD)/bench $(BUILD)/unit $(BUILD)/lint
