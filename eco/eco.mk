# Patched copies of the ECO revisions

ECO_COPIES := $(BUILD)/eco
ECO_REVISIONS ?= eco_a eco

# Patches of each revision, applied in this order to a copy of the sources
ECO_PATCHES_eco_a ?= eco/eco_a/rtl.patch eco/eco_a/tests.patch
ECO_PATCHES_eco ?= $(ECO_PATCHES_eco_a) eco/eco_b/rtl.patch eco/eco_b/tests.patch

# The ECO tests alone on the base RTL, where each new check must fail
ECO_PATCHES_eco_a_tests ?= eco/eco_a/tests.patch
ECO_PATCHES_eco_tests ?= eco/eco_a/tests.patch eco/eco_b/tests.patch

ECO_SOURCES := $(wildcard rtl/*/*.sv macros/*.v tb/* tests/unit/*.sv)

.PHONY: eco-sources

# Copy the sources, apply the patches and describe the copy
# $(1) revision
define eco_copy_rules
$(ECO_COPIES)/$(1)/stamp: $(ECO_SOURCES) $(ECO_PATCHES_$(1)) scripts/eco_designs.py scripts/write_design_json.py
	@echo "eco $(1): copy and apply $(ECO_PATCHES_$(1))"
	@rm -rf $(ECO_COPIES)/$(1)
	@mkdir -p $(ECO_COPIES)/$(1)/tests
	@cp -r rtl macros tb $(ECO_COPIES)/$(1)/
	@cp -r tests/unit $(ECO_COPIES)/$(1)/tests/
	@for patch in $(ECO_PATCHES_$(1)); do \
	  patch -d $(ECO_COPIES)/$(1) -p1 --quiet --forward --no-backup-if-mismatch < $$$$patch \
	    || { echo "eco $(1): $$$$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_designs.py $(ECO_COPIES)/$(1) > /dev/null
	@touch $$@

.PHONY: eco-sources-$(1)
eco-sources-$(1): $(ECO_COPIES)/$(1)/stamp
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_copy_rules,$(revision))))

eco-sources: $(addprefix eco-sources-,$(ECO_REVISIONS))

# Lint each patched copy as the base is linted
# $(1) revision
define eco_lint_rules
.PHONY: eco-lint-$(1)
eco-lint-$(1): $(ECO_COPIES)/$(1)/stamp $(BENCH_CELLS)
	@mkdir -p $(ECO_COPIES)/$(1)/lint
	@echo "eco $(1): lint"
	@printf '`verilator_config\nlint_off -file "*/kit_cells.v"\n' > $(ECO_COPIES)/$(1)/lint/cells.vlt
	@verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --top-module suir_mmu \
	  $(ECO_COPIES)/$(1)/lint/cells.vlt $(BENCH_CELLS) $$(addprefix $(ECO_COPIES)/$(1)/,$$(LINT_FILES)) \
	  $(ECO_COPIES)/$(1)/macros/*.v > $(ECO_COPIES)/$(1)/lint/lint.log 2>&1 \
	  || { grep -B2 -A6 -E '%(Error|Warning)' $(ECO_COPIES)/$(1)/lint/lint.log | head -60; exit 1; }
	@if grep -q '%Warning' $(ECO_COPIES)/$(1)/lint/lint.log; then grep '%Warning' $(ECO_COPIES)/$(1)/lint/lint.log; exit 1; fi
	@echo "eco $(1): lint clean"
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_lint_rules,$(revision))))
