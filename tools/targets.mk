# Project's own target checks

TARGETS_DIR ?= $(PROJECT_DIR)/build/targets

# Final views of each level
# The flows write these names. Set any of them on the command line to
# measure another stage.
FINAL_NETLIST_suir_mmu ?= $(FLOW_BUILD)/suir_mmu/final.v
FINAL_NETLIST_mmu_bank ?= $(FLOW_BUILD)/mmu_bank/final.v
FINAL_NETLIST_mmu_qm ?= $(FLOW_BUILD)/mmu_qm/final.v
FINAL_SPEF_suir_mmu ?= $(FLOW_BUILD)/suir_mmu/final.spef
FINAL_SPEF_mmu_bank ?= $(FLOW_BUILD)/mmu_bank/final.spef
FINAL_SPEF_mmu_qm ?= $(FLOW_BUILD)/mmu_qm/final.spef
FINAL_DEF_suir_mmu ?= $(FLOW_BUILD)/suir_mmu/final.def
START_NETLIST_mmu_bank ?= $(mmu_bank_NETLIST)
START_NETLIST_mmu_qm ?= $(mmu_qm_NETLIST)
START_DEF_mmu_bank ?= $(mmu_bank_RESULTS)/2_floorplan.def
START_DEF_mmu_qm ?= $(mmu_qm_RESULTS)/2_floorplan.def
UNANNOTATED_LIMIT ?= 10

# The specification's limits
SLVT_LIMIT = 35
CHANNEL_LIMIT = 12

# Kit views
# Every threshold flavour is read, so that a cell of any flavour that a
# repair step chose is timed and counted.
TARGET_VT = RVT LVT SLVT
TARGET_MACROS = $(mmu_bank_MACROS) $(mmu_qm_MACROS)
target_libs = $(let SYNTH_VT,$(TARGET_VT),$(call corner_libs,$(1))) \
  $(foreach macro,$(TARGET_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
TARGET_CELL_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TARGET_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(TARGET_CELL_LEFS) \
  $(foreach macro,$(TARGET_MACROS),$(ASAP7)/lef/$(macro).lef)
TARGET_CORNERS = slow:SS fast:FF

# Hierarchy for flat timing
# The partitions' netlists come first and the top's last. Each partition
# instance reads its level's parasitics.
FLAT_NETLISTS = $(FINAL_NETLIST_mmu_bank) $(FINAL_NETLIST_mmu_qm) $(FINAL_NETLIST_suir_mmu)
FLAT_SPEFS = . $(FINAL_SPEF_suir_mmu) \
  $(foreach bank,0 1 2 3,u_bank$(bank) $(FINAL_SPEF_mmu_bank)) u_qm $(FINAL_SPEF_mmu_qm)
TARGET_LAYOUT = $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit

.PHONY: flat-timing flat-timing-eco clock-latency vt-share channels utilization targets-check

# Flat setup and hold, one session for each mode and corner
flat-timing:
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/flat_*.log
	@failed=0; unread=0; \
	for mode in func shift; do for corner in $(TARGET_CORNERS); do \
	  name=$${corner%%:*}; libs=$${corner#*:}; \
	  case $$libs in SS) list='$(call target_libs,SS)';; *) list='$(call target_libs,FF)';; esac; \
	  LEFS='$(TARGET_LEFS)' LIBS="$$list" NETLISTS='$(FLAT_NETLISTS)' TOP=suir_mmu SPEFS='$(FLAT_SPEFS)' \
	  SDC=constraints/suir_mmu_$$mode.sdc MODE=$$mode CORNER=$$name PARTITION_CORNERS=1 \
	  UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) REPORT=$(TARGETS_DIR)/flat_$${mode}_$$name.rpt \
	    $(TARGET_LAYOUT) $(PROJECT_DIR)/scripts/flat_timing.tcl > $(TARGETS_DIR)/flat_$${mode}_$$name.log 2>&1 \
	    && status=0 || status=$$?; \
	  grep -h -E '^(read netlist|read parasitics|linked|parasitics:|ERROR|flat )' $(TARGETS_DIR)/flat_$${mode}_$$name.log || true; \
	  if [ $$status -eq 1 ]; then failed=$$((failed + 1)); elif [ $$status -ne 0 ]; then unread=$$((unread + 1)); \
	    grep -q '^ERROR' $(TARGETS_DIR)/flat_$${mode}_$$name.log || tail -5 $(TARGETS_DIR)/flat_$${mode}_$$name.log; fi; \
	done; done; \
	cat $(TARGETS_DIR)/flat_*.log | awk '/^flat .*(setup|hold) WNS/ { sub(",", "", $$6); \
	  if (!($$4 in worst) || $$6 + 0 < worst[$$4]) { worst[$$4] = $$6 + 0; where[$$4] = $$2 " " $$3 } } \
	  END { for (check in worst) printf "flat timing: worst %s slack %.1f ps (%s)\n", check, worst[check], substr(where[check], 1, length(where[check]) - 1) }'; \
	if [ $$unread -gt 0 ]; then echo "flat timing: FAIL, $$unread sessions could not read the design"; exit 2; fi; \
	if [ $$failed -gt 0 ]; then echo "flat timing: FAIL, $$failed of 4 sessions with negative slack"; exit 1; fi; \
	echo "flat timing: PASS"

# Flat setup and hold of the ECO revision: the bank, ECO A's queue manager
# and ECO B's top, each with its own parasitics
flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing TARGETS_DIR=$(TARGETS_DIR)/eco \
	  FINAL_NETLIST_mmu_qm=$(ECO_FLOW)/eco_a/final.v FINAL_SPEF_mmu_qm=$(ECO_FLOW)/eco_a/final.spef \
	  FINAL_NETLIST_suir_mmu=$(ECO_FLOW)/eco/final.v FINAL_SPEF_suir_mmu=$(ECO_FLOW)/eco/final.spef

# Clock insertion delay and skew of each partition alone and of the whole
# chip flat, in functional mode
clock-latency:
	@mkdir -p $(TARGETS_DIR)
	@failed=0; \
	for level in mmu_bank mmu_qm suir_mmu; do for corner in $(TARGET_CORNERS); do \
	  name=$${corner%%:*}; libs=$${corner#*:}; \
	  case $$libs in SS) list='$(call target_libs,SS)';; *) list='$(call target_libs,FF)';; esac; \
	  case $$level in \
	    mmu_bank) netlists='$(FINAL_NETLIST_mmu_bank)'; spefs='. $(FINAL_SPEF_mmu_bank)';; \
	    mmu_qm) netlists='$(FINAL_NETLIST_mmu_qm)'; spefs='. $(FINAL_SPEF_mmu_qm)';; \
	    *) netlists='$(FLAT_NETLISTS)'; spefs='$(FLAT_SPEFS)';; esac; \
	  LEFS='$(TARGET_LEFS)' LIBS="$$list" NETLISTS="$$netlists" TOP=$$level SPEFS="$$spefs" \
	  SDC=constraints/$${level}_func.sdc CORNER=$$name PARTITION_CORNERS=1 UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) \
	    $(TARGET_LAYOUT) $(PROJECT_DIR)/scripts/clock_latency.tcl > $(TARGETS_DIR)/clock_$${level}_$$name.log 2>&1 \
	    && status=0 || status=$$?; \
	  grep -h -E '^(parasitics:|ERROR|clock )' $(TARGETS_DIR)/clock_$${level}_$$name.log || true; \
	  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); \
	    grep -q -E '^(ERROR|clock .*FAIL)' $(TARGETS_DIR)/clock_$${level}_$$name.log || tail -5 $(TARGETS_DIR)/clock_$${level}_$$name.log; fi; \
	done; done; \
	if [ $$failed -gt 0 ]; then echo "clock latency: FAIL, $$failed of 6 sessions"; exit 1; fi; \
	echo "clock latency: PASS"

# SLVT share of each level's final netlist
vt-share:
	@python3 $(PROJECT_DIR)/scripts/vt_share.py --limit $(SLVT_LIMIT) $(addprefix --lef ,$(TARGET_CELL_LEFS)) \
	  mmu_bank=$(FINAL_NETLIST_mmu_bank) mmu_qm=$(FINAL_NETLIST_mmu_qm) suir_mmu=$(FINAL_NETLIST_suir_mmu)

# Die outline and the channels between partitions on the top's layout
channels:
	@mkdir -p $(TARGETS_DIR)
	@LEFS='$(TARGET_LEFS) $(call top_path,$(PARTITION_LEFS))' DEF=$(FINAL_DEF_suir_mmu) PARTITIONS='mmu_bank mmu_qm' \
	CHANNEL_LIMIT=$(CHANNEL_LIMIT) \
	  $(TARGET_LAYOUT) $(PROJECT_DIR)/scripts/check_channels.tcl > $(TARGETS_DIR)/channels.log 2>&1 && status=0 || status=$$?; \
	  grep -h -E '^(channels|die|partition|  )' $(TARGETS_DIR)/channels.log || true; \
	  grep -q '^channels: [PF]' $(TARGETS_DIR)/channels.log || { tail -5 $(TARGETS_DIR)/channels.log; echo "channels: FAIL"; }; \
	  exit $$status

# Starting utilization of each partition, measured on its floorplan and
# judged by the floorplan check
utilization:
	@mkdir -p $(TARGETS_DIR)
	@failed=0; \
	for level in $(LEVELS); do \
	  case $$level in \
	    mmu_bank) lefs='$(SYNTH_CELL_LEFS) $(call macro_lefs,mmu_bank)'; netlist=$(START_NETLIST_mmu_bank); \
	      floorplan=$(START_DEF_mmu_bank);; \
	    *) lefs='$(SYNTH_CELL_LEFS) $(call macro_lefs,mmu_qm)'; netlist=$(START_NETLIST_mmu_qm); \
	      floorplan=$(START_DEF_mmu_qm);; esac; \
	  LEFS="$$lefs" NETLIST=$$netlist FLOORPLAN_DEF=$$floorplan \
	  REPORT=$(TARGETS_DIR)/utilization_$$level.rpt \
	    $(TARGET_LAYOUT) $(PROJECT_DIR)/scripts/measure_utilization.tcl > $(TARGETS_DIR)/utilization_$$level.log 2>&1 \
	    || { tail -5 $(TARGETS_DIR)/utilization_$$level.log; echo "utilization $$level: FAIL, not measured"; failed=$$((failed + 1)); continue; }; \
	  echo "utilization $$level: $$netlist on $$floorplan"; sed 's/^/  /' $(TARGETS_DIR)/utilization_$$level.rpt; \
	  LEFS="$$lefs" DEF=$$floorplan UTILIZATION_REPORT=$(TARGETS_DIR)/utilization_$$level.rpt \
	  MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(PROJECT_DIR)/flow/$$level/config.mk) \
	    $(TARGET_LAYOUT) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(TARGETS_DIR)/check_floorplan_$$level.log 2>&1 || true; \
	  line=$$(grep -E '^  (pass|FAIL) +utilization at the floorplan' $(TARGETS_DIR)/check_floorplan_$$level.log || true); \
	  case "$$line" in \
	    *pass*) echo "utilization $$level: PASS, $$(echo $$line | sed 's/.*floorplan //')";; \
	    *FAIL*) echo "utilization $$level: FAIL, $$(echo $$line | sed 's/.*floorplan //')"; failed=$$((failed + 1));; \
	    *) tail -5 $(TARGETS_DIR)/check_floorplan_$$level.log; echo "utilization $$level: FAIL, not judged"; failed=$$((failed + 1));; \
	  esac; \
	done; \
	[ $$failed -eq 0 ]

# Every check above, with a verdict for each
targets-check:
	@results=; \
	for check in vt-share utilization channels clock-latency flat-timing; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check && results="$$results $$check:PASS" || results="$$results $$check:FAIL"; \
	done; \
	echo "== Summary"; \
	for result in $$results; do printf '%-16s %s\n' $${result%%:*} $${result#*:}; done; \
	case "$$results" in *FAIL*) echo "targets: FAIL"; exit 1;; esac; \
	echo "targets: PASS"
