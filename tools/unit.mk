# Unit testbenches in the simulator (Poppy)

UNIT_DIR := $(BUILD)/unit
UNIT_FLAGS := --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
	-Wno-TIMESCALEMOD -O1 -j $(THREADS)
UNIT_CELLS := $(BENCH_CELLS)
UNIT_TESTS := mmu_bank_tb mmu_qm_tb top_units_tb

RTL_LIB := rtl/lib/mmu_pkg.sv $(filter-out rtl/lib/mmu_pkg.sv,$(sort $(wildcard rtl/lib/*.sv)))
mmu_bank_tb_FILES := $(RTL_LIB) rtl/bank/bank_ecc_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/bank/*.sv))) \
	macros/fakeram_256x128.v macros/fakeram_256x64.v macros/fakeregfile_128x64.v tests/unit/mmu_bank_tb.sv
mmu_qm_tb_FILES := $(RTL_LIB) $(sort $(wildcard rtl/qm/*.sv)) macros/fakeregfile_32x46.v tests/unit/mmu_qm_tb.sv
top_units_tb_FILES := $(RTL_LIB) $(filter-out rtl/top/suir_mmu.sv,$(sort $(wildcard rtl/top/*.sv))) tests/unit/top_units_tb.sv

.PHONY: unit $(addprefix unit-,$(UNIT_TESTS))

unit: $(addprefix unit-,$(UNIT_TESTS))

# A unit test passes when it prints its count line with no failure
define unit_rules
unit-$(1): $(UNIT_CELLS)
	@echo "unit test $(1): build"
	@mkdir -p $(UNIT_DIR)/$(1)
	@poppy verilate $(UNIT_FLAGS) --top-module $(1) -Mdir $(UNIT_DIR)/$(1)/obj $(UNIT_CELLS) $$($(1)_FILES) \
	  > $(UNIT_DIR)/$(1)/build.log 2>&1 || { grep -A4 '%Error' $(UNIT_DIR)/$(1)/build.log | head -40; exit 1; }
	@$(UNIT_DIR)/$(1)/obj/V$(1) > $(UNIT_DIR)/$(1)/run.log 2>&1 || true
	@line=$$$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$$$' $(UNIT_DIR)/$(1)/run.log | tail -1); \
	  echo "unit test $(1): $$$${line:-no result line}"; \
	  echo "$$$$line" | grep -qE '^[1-9][0-9]* passed, 0 failed$$$$'
endef

$(foreach test,$(UNIT_TESTS),$(eval $(call unit_rules,$(test))))
