# Hand-off views

VIEWS_OUT ?= $(PROJECT_DIR)/build/views
VIEW_LEVELS = mmu_bank mmu_qm suir_mmu
VIEW_REVISIONS = base eco
VIEW_CORNERS = slow typical fast
VIEW_FILES = .gds .lef $(VIEW_CORNERS:%=_%.lib) .v .spef _func.sdc _shift.sdc

# Final databases of the base revision
# The partitions' abstracts and timing views are those that their flows
# write for the top, so only the top's are written here.
VIEW_base_mmu_bank_FINAL ?= $(mmu_bank_BUILD)/final.def
VIEW_base_mmu_bank_ABSTRACT ?= $(VIEWS_DIR)/mmu_bank.lef
VIEW_base_mmu_qm_FINAL ?= $(mmu_qm_BUILD)/final.def
VIEW_base_mmu_qm_ABSTRACT ?= $(VIEWS_DIR)/mmu_qm.lef
VIEW_base_suir_mmu_FINAL ?= $(TOP_BUILD)/final.def
VIEW_base_suir_mmu_DATABASE ?= $(TOP_BUILD)/6_final.odb

# Final databases of the ECO revision
# The bank has no ECO, so both revisions take the same bank. The QM's
# revision is ECO A, and the top's is ECO B built on the ECO A QM.
ECO_FLOW ?= $(PROJECT_DIR)/build/eco-flow
VIEW_eco_mmu_bank_FINAL ?= $(VIEW_base_mmu_bank_FINAL)
VIEW_eco_mmu_bank_ABSTRACT ?= $(VIEW_base_mmu_bank_ABSTRACT)
VIEW_eco_mmu_qm_FINAL ?= $(ECO_FLOW)/eco_a/final.def
VIEW_eco_mmu_qm_DATABASE ?= $(ECO_FLOW)/eco_a/6_final.odb
VIEW_eco_suir_mmu_FINAL ?= $(ECO_FLOW)/eco/final.def
VIEW_eco_suir_mmu_DATABASE ?= $(ECO_FLOW)/eco/6_final.odb

# View writers
# A partition without views of its flow gets them from the flow's own
# partition writer, so that both revisions are written alike.
VIEW_WRITER_mmu_bank = $(PROJECT_DIR)/flow/write_partition_view.tcl
VIEW_WRITER_mmu_qm = $(PROJECT_DIR)/flow/write_partition_view.tcl
VIEW_WRITER_suir_mmu = $(PROJECT_DIR)/flow/write_views_corner.tcl

# Libraries of one corner
# Every threshold flavour is read, so that a cell of any flavour that repair
# or an ECO chose is timed. The top reads its partitions' views of the same
# revision and corner.
# $(1) revision, $(2) level, $(3) corner
view_corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
view_libs = $(let SYNTH_VT,RVT LVT SLVT,$(call corner_libs,$(call view_corner_code,$(3)))) \
  $(if $(filter suir_mmu,$(2)),$(foreach level,mmu_bank mmu_qm,$(VIEWS_OUT)/$(1)/$(level)/$(level)_$(3).lib), \
  $(call macro_libs,$(2)))

# Views of one level and revision
# $(1) revision, $(2) level
define view_rules
$(1)_$(2)_VIEWS = $(VIEWS_OUT)/$(1)/$(2)
$(1)_$(2)_SOURCE = $$(dir $$(VIEW_$(1)_$(2)_FINAL))

# Layout, netlist and parasitics as the flow wrote them
$$($(1)_$(2)_VIEWS)/$(2).gds: $$(VIEW_$(1)_$(2)_FINAL)
	@mkdir -p $$(@D)
	cp $$($(1)_$(2)_SOURCE)final.gds $$@.new && mv $$@.new $$@

$$($(1)_$(2)_VIEWS)/$(2).v: $$(VIEW_$(1)_$(2)_FINAL)
	@mkdir -p $$(@D)
	cp $$($(1)_$(2)_SOURCE)final.v $$@.new && mv $$@.new $$@

$$($(1)_$(2)_VIEWS)/$(2).spef: $$(VIEW_$(1)_$(2)_FINAL)
	@mkdir -p $$(@D)
	cp $$($(1)_$(2)_SOURCE)final.spef $$@.new && mv $$@.new $$@

# Constraints of both modes
$$($(1)_$(2)_VIEWS)/$(2)_%.sdc: $(PROJECT_DIR)/constraints/$(2)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Abstract and timing views
ifneq ($$(VIEW_$(1)_$(2)_ABSTRACT),)
$$($(1)_$(2)_VIEWS)/$(2).lef: $$(VIEW_$(1)_$(2)_ABSTRACT)
	@mkdir -p $$(@D)
	for corner in $(VIEW_CORNERS); do cp $$(dir $$<)$(2)_$$$$corner.lib $$(@D)/$(2)_$$$$corner.lib; done
	cp $$< $$@.new && mv $$@.new $$@

$(foreach corner,$(VIEW_CORNERS),$$($(1)_$(2)_VIEWS)/$(2)_$(corner).lib): $$($(1)_$(2)_VIEWS)/$(2).lef
else
$$($(1)_$(2)_VIEWS)/$(2)_views.sdc: $(PROJECT_DIR)/constraints/$(2)_func.sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@
endif

.PHONY: views-$(1)-$(2)
views-$(1)-$(2): $(addprefix $$($(1)_$(2)_VIEWS)/$(2),$(VIEW_FILES))
	@python3 $(PROJECT_DIR)/scripts/check_views.py $$($(1)_$(2)_VIEWS) $(2)
endef

# Timing view of one corner, in a session of its own, from constraints
# without set_driving_cell, since a driving cell would be counted into every
# arc. The slow session also writes the abstract, whose pin windows a
# partition fills from its GDS as the base revision's flow does.
# $(1) revision, $(2) level, $(3) corner
define view_corner_rules
$(if $(filter slow,$(3)),$$($(1)_$(2)_VIEWS)/$(2).lef )$$($(1)_$(2)_VIEWS)/$(2)_$(3).lib &: $$(VIEW_$(1)_$(2)_FINAL) \
  $$($(1)_$(2)_VIEWS)/$(2)_views.sdc $(VIEW_WRITER_$(2)) $(if $(filter-out suir_mmu,$(2)),$(PROJECT_DIR)/flow/pin_windows.py) \
  $(if $(filter suir_mmu,$(2)),$(VIEWS_OUT)/$(1)/mmu_bank/mmu_bank_$(3).lib $(VIEWS_OUT)/$(1)/mmu_qm/mmu_qm_$(3).lib)
	@echo "$(1) $(2): views at the $(3) corner"
	@LIBS='$(call view_libs,$(1),$(2),$(3))' DATABASE=$$(VIEW_$(1)_$(2)_DATABASE) \
	SDC=$$($(1)_$(2)_VIEWS)/$(2)_views.sdc SPEF=$$($(1)_$(2)_SOURCE)final.spef PARTITION_CORNERS=1 \
	LEVEL=$(2) CORNER=$(3) LIB_OUT=$$($(1)_$(2)_VIEWS)/$(2)_$(3).lib \
	LEF_OUT=$(if $(filter slow,$(3)),$$($(1)_$(2)_VIEWS)/$(2).lef) \
	  $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(VIEW_WRITER_$(2)) \
	  > $$($(1)_$(2)_VIEWS)/$(2)_$(3).log 2>&1 || { tail -20 $$($(1)_$(2)_VIEWS)/$(2)_$(3).log; exit 1; }
	@grep -h '^views:' $$($(1)_$(2)_VIEWS)/$(2)_$(3).log || true
	$(if $(and $(filter slow,$(3)),$(filter-out suir_mmu,$(2))),@$(KLAYOUT_PYTHON) $(PROJECT_DIR)/flow/pin_windows.py \
	  $$($(1)_$(2)_VIEWS)/$(2).lef $$($(1)_$(2)_SOURCE)final.gds $(ASAP7)/KLayout/asap7.lyt)
endef

$(foreach revision,$(VIEW_REVISIONS),$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(revision),$(level))) \
  $(if $(VIEW_$(revision)_$(level)_ABSTRACT),, \
    $(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rules,$(revision),$(level),$(corner)))))))

# The base revision first, then the ECO revision
.PHONY: views views-base views-eco
views-base: $(addprefix views-base-,$(VIEW_LEVELS))
views-eco: $(addprefix views-eco-,$(VIEW_LEVELS))
views: views-base views-eco
