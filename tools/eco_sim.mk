# Unit testbenches and bench runs on the patched ECO copies in the simulator (Poppy)

# A run passes when its last line, ahead of the simulator's own report, is BENCH PASS
# $(1) program, $(2) run with commas for spaces, $(3) log folder
define eco_bench_run
	args=$$(echo "$(2)" | tr , ' '); \
	name=$$(echo "$(2)" | tr -d + | tr ,= __); \
	log=$(3)/run.$$name.log; \
	start=$$(date +%s%N); \
	$(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^poppy: ' -e '^ *$$' $$log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	  printf 'PASS %-28s %6d ms\n' "$$args" $$took; \
	else \
	  printf 'FAIL %-28s %6d ms  %s\n' "$$args" $$took "$$last"; \
	  grep -m1 '^ERROR' $$log | sed 's/^/     /' || true; \
	  failed=1; \
	fi;
endef

# $(1) revision
define eco_sim_rules
$(ECO_COPIES)/$(1)/bench/obj/V$(BENCH_TOP): $(ECO_COPIES)/$(1)/stamp $(BENCH_CELLS)
	@mkdir -p $(ECO_COPIES)/$(1)/bench
	@echo "eco $(1): build the bench"
	@poppy verilate $(BENCH_FLAGS) -Mdir $(ECO_COPIES)/$(1)/bench/obj $(BENCH_CELLS) \
	  $(addprefix $(ECO_COPIES)/$(1)/,$(BENCH_FILES)) > $(ECO_COPIES)/$(1)/bench/build.log 2>&1 || \
	  { grep -A4 '%Error' $(ECO_COPIES)/$(1)/bench/build.log | head -40; exit 1; }

.PHONY: eco-bench-$(1) eco-unit-$(1) eco-test-$(1)
eco-bench-$(1): $(ECO_COPIES)/$(1)/bench/obj/V$(BENCH_TOP)
	@echo "eco $(1): bench runs"
	@failed=0; \
	$$(foreach run,$$(BENCH_RUNS),$$(call eco_bench_run,$(ECO_COPIES)/$(1)/bench/obj/V$(BENCH_TOP),$$(run),$(ECO_COPIES)/$(1)/bench)) \
	exit $$$$failed

# The queue manager's unit test runs at 48 queues and at 96, the other count
# that the package allows
eco-unit-$(1): $(ECO_COPIES)/$(1)/stamp $(UNIT_CELLS)
	@failed=0; \
	for test in $(UNIT_TESTS); do \
	  folder=$(ECO_COPIES)/$(1)/unit/$$$$test; \
	  mkdir -p $$$$folder; \
	  case $$$$test in \
	    mmu_bank_tb) files="$(addprefix $(ECO_COPIES)/$(1)/,$(mmu_bank_tb_FILES))";; \
	    mmu_qm_tb) files="$(addprefix $(ECO_COPIES)/$(1)/,$(mmu_qm_tb_FILES))";; \
	    top_units_tb) files="$(addprefix $(ECO_COPIES)/$(1)/,$(top_units_tb_FILES))";; \
	  esac; \
	  echo "eco $(1): unit test $$$$test"; \
	  poppy verilate $(UNIT_FLAGS) --top-module $$$$test -Mdir $$$$folder/obj $(UNIT_CELLS) $$$$files \
	    > $$$$folder/build.log 2>&1 || { grep -A4 '%Error' $$$$folder/build.log | head -40; failed=1; continue; }; \
	  $$$$folder/obj/V$$$$test > $$$$folder/run.log 2>&1 || true; \
	  line=$$$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$$$' $$$$folder/run.log | tail -1); \
	  echo "eco $(1): unit test $$$$test: $$$${line:-no result line}"; \
	  echo "$$$$line" | grep -qE '^[1-9][0-9]* passed, 0 failed$$$$' \
	    || { grep -m3 'FAIL' $$$$folder/run.log; failed=1; }; \
	done; \
	folder=$(ECO_COPIES)/$(1)/unit/mmu_qm_tb_96; \
	mkdir -p $$$$folder; \
	sed "s/NUM_QUEUES = [0-9]*;/NUM_QUEUES = 96;/" $(ECO_COPIES)/$(1)/rtl/lib/mmu_pkg.sv > $$$$folder/mmu_pkg.sv; \
	files=$$$$(echo "$(addprefix $(ECO_COPIES)/$(1)/,$(mmu_qm_tb_FILES))" | sed "s|$(ECO_COPIES)/$(1)/rtl/lib/mmu_pkg.sv|$$$$folder/mmu_pkg.sv|"); \
	echo "eco $(1): unit test mmu_qm_tb at 96 queues"; \
	if poppy verilate $(UNIT_FLAGS) --top-module mmu_qm_tb -Mdir $$$$folder/obj $(UNIT_CELLS) $$$$files \
	  > $$$$folder/build.log 2>&1; then \
	  $$$$folder/obj/Vmmu_qm_tb > $$$$folder/run.log 2>&1 || true; \
	  line=$$$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$$$' $$$$folder/run.log | tail -1); \
	  echo "eco $(1): unit test mmu_qm_tb at 96 queues: $$$${line:-no result line}"; \
	  echo "$$$$line" | grep -qE '^[1-9][0-9]* passed, 0 failed$$$$' \
	    || { grep -m3 'FAIL' $$$$folder/run.log; failed=1; }; \
	else \
	  grep -A4 '%Error' $$$$folder/build.log | head -40; failed=1; \
	fi; \
	exit $$$$failed

eco-test-$(1): eco-lint-$(1) eco-unit-$(1) eco-bench-$(1)
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_sim_rules,$(revision))))

.PHONY: eco-test
eco-test: $(addprefix eco-test-,$(ECO_REVISIONS))
