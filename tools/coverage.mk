# Line and branch coverage of the RTL in Verilator

COVERAGE_DIR := $(BUILD)/coverage
COVERAGE_MINIMUM := 90

# poppy verilate accepts the coverage options but writes no points
# (PVCOVER), so Verilator builds the coverage programs with the options of
# the bench and of the unit testbenches
COVERAGE_FLAGS := --coverage-line
COVERAGE_BENCH := $(COVERAGE_DIR)/bench/obj/V$(BENCH_TOP)
COVERAGE_UNITS := $(foreach test,$(UNIT_TESTS),$(COVERAGE_DIR)/$(test)/obj/V$(test))

.PHONY: coverage coverage-build

coverage-build: $(COVERAGE_BENCH) $(COVERAGE_UNITS)

$(COVERAGE_BENCH): $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_CELLS)
	@echo "coverage: build $(BENCH_TOP)"
	@mkdir -p $(COVERAGE_DIR)/bench
	@verilator $(BENCH_FLAGS) $(COVERAGE_FLAGS) -Mdir $(COVERAGE_DIR)/bench/obj $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(COVERAGE_DIR)/bench/build.log 2>&1 || { grep -A4 '%Error' $(COVERAGE_DIR)/bench/build.log | head -40; exit 1; }

define coverage_unit_rules
$(COVERAGE_DIR)/$(1)/obj/V$(1): $(UNIT_CELLS) $$($(1)_FILES)
	@echo "coverage: build $(1)"
	@mkdir -p $(COVERAGE_DIR)/$(1)
	@verilator $(UNIT_FLAGS) $(COVERAGE_FLAGS) --top-module $(1) -Mdir $(COVERAGE_DIR)/$(1)/obj $(UNIT_CELLS) $$($(1)_FILES) \
	  > $(COVERAGE_DIR)/$(1)/build.log 2>&1 || { grep -A4 '%Error' $(COVERAGE_DIR)/$(1)/build.log | head -40; exit 1; }
endef

$(foreach test,$(UNIT_TESTS),$(eval $(call coverage_unit_rules,$(test))))

# Every run must pass and write its data, or the target fails
coverage: coverage-build
	@rm -rf $(COVERAGE_DIR)/data
	@mkdir -p $(COVERAGE_DIR)/data
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr , ' '); \
	  data=$(COVERAGE_DIR)/data/bench_$$(echo $$run | tr -d + | tr ,= __); \
	  $(COVERAGE_BENCH) $$args +period_ns=$(BENCH_PERIOD) +verilator+coverage+file+$$data.dat > $$data.log 2>&1 || true; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$data.log | tail -1 || true); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$data.log && [ -s $$data.dat ]; then \
	    echo "coverage: run $$args: pass"; \
	  else echo "coverage: run $$args: FAIL, $$last"; failed=1; fi; \
	done; \
	for test in $(UNIT_TESTS); do \
	  data=$(COVERAGE_DIR)/data/unit_$$test; \
	  $(COVERAGE_DIR)/$$test/obj/V$$test +verilator+coverage+file+$$data.dat > $$data.log 2>&1 || true; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$data.log | tail -1 || true); \
	  if echo "$$line" | grep -qE '^[1-9][0-9]* passed, 0 failed$$' && [ -s $$data.dat ]; then \
	    echo "coverage: unit test $$test: $$line"; \
	  else echo "coverage: unit test $$test: FAIL, $${line:-no result line}"; failed=1; fi; \
	done; \
	exit $$failed
	@verilator_coverage --write $(COVERAGE_DIR)/bench.dat $(COVERAGE_DIR)/data/bench_*.dat
	@verilator_coverage --write $(COVERAGE_DIR)/all.dat $(COVERAGE_DIR)/data/*.dat
	@python3 scripts/coverage_report.py --title "top-level testbench runs" $(COVERAGE_DIR)/bench.dat \
	  > $(COVERAGE_DIR)/report.txt
	@echo >> $(COVERAGE_DIR)/report.txt
	@python3 scripts/coverage_report.py --title "top-level and unit testbenches" --minimum $(COVERAGE_MINIMUM) \
	  --uncovered $(COVERAGE_DIR)/uncovered.txt $(COVERAGE_DIR)/all.dat >> $(COVERAGE_DIR)/report.txt \
	  || status=$$?; cat $(COVERAGE_DIR)/report.txt; exit $${status:-0}
