# Hand-off views and their read-back

HANDOFF ?= $(BUILD)/handoff
HANDOFF_RUN := $(HANDOFF)/run
READBACK := $(HANDOFF)/readback
HANDOFF_CASES ?= $(BUILD)/handoff_cases
HANDOFF_LEVELS := swz_slice swz_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_STA := sta -no_splash -threads $(THREADS) -exit

# Both levels are built to GDS first, unless HANDOFF_NO_DEPS is set and the
# views come from the final databases as they stand
ifeq ($(HANDOFF_NO_DEPS),)
HANDOFF_FLOW := slice-gds top-gds
endif

handoff_env = DESIGN=$(1) BUILD_DIR=$(HANDOFF_RUN)/$(1) FLOW_DIR=$(FLOW) THREADS=$(THREADS) \
	SLICE_DIR=$(HANDOFF)/swz_slice HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_DB=$(BUILD)/$(1)/final.odb \
	SLICE_DB=$(BUILD)/swz_slice/final.odb READBACK_DIR=$(READBACK)
handoff_top = $(if $(filter swz_top,$(1)),$(2))

.PHONY: handoff handoff-cases

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-layout-$(level) handoff-supplies-$(level) \
		$(foreach mode,$(HANDOFF_MODES),handoff-readback-$(level)-$(mode) \
		$(foreach corner,$(HANDOFF_CORNERS),handoff-pair-$(level)-$(mode)-$(corner))))
	bash $(FLOW)/scripts/handoff_manifest.sh $(HANDOFF) $(BUILD)
	@for report in $(READBACK)/*.txt; do \
		case $$report in *_reference.txt) continue ;; esac; \
		grep -h -E '^tolerance|read-back of ' $$report; \
	done

# Abstract, netlists, parasitics and GDS
define handoff_views
.PHONY: handoff-views-$(1)
handoff-views-$(1): $(HANDOFF_FLOW)
	$(call handoff_env,$(1)) $(STAGE) views $(HANDOFF)/$(1)/$(1)_ff.spef \
		$(HANDOFF_OPENROAD) $(FLOW)/scripts/handoff_views.tcl -- \
		$(SESSION) $(FLOW)/scripts/handoff_views.tcl $(FLOW)/scripts/handoff_abstract.tcl \
		$(FLOW)/scripts/reserved_tracks.tcl $(FLOW)/config/power.tcl $(FLOW)/config/route.tcl \
		$(BUILD)/$(1)/final.odb $(call handoff_top,$(1),$(BUILD)/swz_slice/final.odb)
	$(call handoff_env,$(1)) $(STAGE) gds $(HANDOFF)/$(1)/$(1).gds \
		cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds -- $(BUILD)/$(1)/final.gds
	$(call handoff_env,$(1)) $(STAGE) rules $(HANDOFF)/$(1)/$(1)_rules_check.txt \
		bash $(FLOW)/scripts/handoff_rules.sh $(BUILD)/$(1)/reports/rules_check.txt \
		$(BUILD)/$(1)/final.odb $(HANDOFF)/$(1)/$(1)_rules_check.txt -- \
		$(FLOW)/scripts/handoff_rules.sh $(BUILD)/$(1)/reports/rules_check.txt $(BUILD)/$(1)/final.odb

.PHONY: handoff-layout-$(1) handoff-supplies-$(1)
handoff-layout-$(1): handoff-views-$(1) $(call handoff_top,$(1),handoff-views-swz_slice)
	mkdir -p $(READBACK)
	$(call handoff_env,$(1)) $(STAGE) layout $(READBACK)/$(1)_layout.txt \
		klayout -b -r $(FLOW)/scripts/handoff_layout.py -rd design=$(1) -rd views=$(HANDOFF)/$(1) \
		-rd block=$(call handoff_top,$(1),swz_slice) \
		-rd block_views=$(call handoff_top,$(1),$(HANDOFF)/swz_slice) \
		-rd report=$(READBACK)/$(1)_layout.txt -- \
		$(FLOW)/scripts/handoff_layout.py $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds \
		$(HANDOFF)/$(1)/$(1).pg.v $(call handoff_top,$(1),$(HANDOFF)/swz_slice/swz_slice.gds)
	$(call handoff_env,$(1)) $(STAGE) tracks $(READBACK)/$(1)_tracks.txt \
		$(HANDOFF_OPENROAD) $(FLOW)/scripts/handoff_tracks.tcl -- \
		$(FLOW)/scripts/handoff_tracks.tcl $(FLOW)/scripts/reserved_tracks.tcl $(FLOW)/config/rules.tcl \
		$(HANDOFF)/$(1)/$(1).lef $(BUILD)/$(1)/final.odb $(call handoff_top,$(1),$(BUILD)/swz_slice/final.odb)

handoff-supplies-$(1): handoff-views-$(1) $(call handoff_top,$(1),handoff-pair-swz_slice-func-ss)
	mkdir -p $(READBACK)
	$(call handoff_env,$(1)) HANDOFF_MODE=func HANDOFF_VIEW=supplies $(STAGE) supplies \
		$(READBACK)/$(1)_func_supplies.txt $(HANDOFF_STA) $(FLOW)/scripts/handoff_readback.tcl -- \
		$(FLOW)/scripts/handoff_readback.tcl $(FLOW)/scripts/handoff_figures.tcl $(FLOW)/scripts/shift_clock_gates.tcl $(FLOW)/config/platform.tcl \
		$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v \
		$(call handoff_top,$(1),$(HANDOFF)/swz_slice/swz_slice_func_ss_late.lib \
		$(HANDOFF)/swz_slice/swz_slice_func_ss_early.lib)
endef

# Timing view and SDC
define handoff_timing
.PHONY: handoff-timing-$(1)-$(2)-$(3)
handoff-timing-$(1)-$(2)-$(3): handoff-views-$(1) $(call handoff_top,$(1),handoff-timing-swz_slice-$(2)-$(3))
	$(call handoff_env,$(1)) SDC_FILE=$(FLOW)/sdc/$(1)_$(2).sdc HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
		$(STAGE) timing_$(2)_$(3) $(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib \
		$(HANDOFF_OPENROAD) $(FLOW)/scripts/handoff_timing.tcl -- \
		$(SESSION) $(FLOW)/scripts/handoff_timing.tcl $(FLOW)/scripts/timing_view.tcl $(FLOW)/scripts/shift_clock_gates.tcl $(FLOW)/sdc/$(1)_$(2).sdc \
		$(FLOW)/sdc/swz_environment.sdc $(BUILD)/$(1)/final.odb $(HANDOFF)/$(1)/$(1)_$(3).spef \
		$(call handoff_top,$(1),$(HANDOFF)/swz_slice/swz_slice_$(2)_$(3).lib)

# The view pair of the mode at the corner, early and late arcs, with the
# half on the corner's own side compared with its view
.PHONY: handoff-pair-$(1)-$(2)-$(3)
handoff-pair-$(1)-$(2)-$(3): handoff-timing-$(1)-$(2)-$(3) $(call handoff_top,$(1),handoff-pair-swz_slice-$(2)-$(3))
	$(call handoff_env,$(1)) SDC_FILE=$(FLOW)/sdc/$(1)_$(2).sdc HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
		$(STAGE) pair_$(2)_$(3) $(HANDOFF)/$(1)/$(1)_$(2)_$(3)_late.lib \
		bash $(FLOW)/scripts/handoff_pair.sh -- \
		$(SESSION) $(FLOW)/scripts/handoff_pair.sh $(FLOW)/scripts/handoff_pair_compare.sh \
		$(FLOW)/scripts/handoff_timing.tcl $(FLOW)/scripts/timing_view.tcl $(FLOW)/scripts/shift_clock_gates.tcl $(FLOW)/sdc/$(1)_$(2).sdc \
		$(FLOW)/sdc/swz_environment.sdc $(BUILD)/$(1)/final.odb $(HANDOFF)/$(1)/$(1)_$(3).spef \
		$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib \
		$(call handoff_top,$(1),$(HANDOFF)/swz_slice/swz_slice_$(2)_$(3)_early.lib \
		$(HANDOFF)/swz_slice/swz_slice_$(2)_$(3)_late.lib)
endef

# Read-back against the database
slice_ss_pair = $(HANDOFF)/swz_slice/swz_slice_$(2)_ss_late.lib $(HANDOFF)/swz_slice/swz_slice_$(2)_ss_early.lib
define handoff_readback
.PHONY: handoff-reference-$(1)-$(2) handoff-readback-$(1)-$(2)
handoff-reference-$(1)-$(2): handoff-timing-$(1)-$(2)-ss $(call handoff_top,$(1),handoff-pair-swz_slice-$(2)-ss)
	mkdir -p $(READBACK)
	$(call handoff_env,$(1)) HANDOFF_MODE=$(2) HANDOFF_CONSTRAINTS=full $(STAGE) reference_$(2)_full \
		$(READBACK)/$(1)_$(2)_full_reference.txt $(HANDOFF_OPENROAD) $(FLOW)/scripts/handoff_reference.tcl -- \
		$(SESSION) $(FLOW)/scripts/handoff_reference.tcl $(FLOW)/scripts/handoff_figures.tcl $(FLOW)/scripts/shift_clock_gates.tcl \
		$(BUILD)/$(1)/final.odb $(HANDOFF)/$(1)/$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1)_ss.spef \
		$(call handoff_top,$(1),$(slice_ss_pair))
	$(call handoff_env,$(1)) HANDOFF_MODE=$(2) HANDOFF_CONSTRAINTS=boundary $(STAGE) reference_$(2)_boundary \
		$(READBACK)/$(1)_$(2)_boundary_reference.txt $(HANDOFF_OPENROAD) $(FLOW)/scripts/handoff_reference.tcl -- \
		$(SESSION) $(FLOW)/scripts/handoff_reference.tcl $(FLOW)/scripts/handoff_figures.tcl $(FLOW)/scripts/shift_clock_gates.tcl \
		$(BUILD)/$(1)/final.odb $(HANDOFF)/$(1)/$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1)_ss.spef \
		$(call handoff_top,$(1),$(slice_ss_pair))

handoff-readback-$(1)-$(2): handoff-reference-$(1)-$(2) handoff-timing-$(1)-$(2)-tt handoff-timing-$(1)-$(2)-ff \
		handoff-pair-$(1)-$(2)-ss handoff-timing-$(1)-func-ss
	$(call handoff_env,$(1)) HANDOFF_MODE=$(2) HANDOFF_VIEW=netlist $(STAGE) readback_$(2)_netlist \
		$(READBACK)/$(1)_$(2)_netlist.txt $(HANDOFF_STA) $(FLOW)/scripts/handoff_readback.tcl -- \
		$(FLOW)/scripts/handoff_readback.tcl $(FLOW)/scripts/handoff_figures.tcl $(FLOW)/scripts/shift_clock_gates.tcl $(FLOW)/config/platform.tcl \
		$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2).sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef $(HANDOFF)/$(1)/$(1)_$(2)_$(corner).lib) \
		$(HANDOFF)/$(1)/$(1)_func_ss.lib \
		$(READBACK)/$(1)_$(2)_full_reference.txt $(call handoff_top,$(1),$(slice_ss_pair))
	$(call handoff_env,$(1)) HANDOFF_MODE=$(2) HANDOFF_VIEW=wrapper $(STAGE) readback_$(2)_wrapper \
		$(READBACK)/$(1)_$(2)_wrapper.txt $(HANDOFF_STA) $(FLOW)/scripts/handoff_readback.tcl -- \
		$(FLOW)/scripts/handoff_readback.tcl $(FLOW)/scripts/handoff_figures.tcl $(FLOW)/scripts/shift_clock_gates.tcl $(FLOW)/config/platform.tcl \
		$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1)_ss.spef \
		$(READBACK)/$(1)_$(2)_full_reference.txt $(call handoff_top,$(1),$(slice_ss_pair))
	$(call handoff_env,$(1)) HANDOFF_MODE=$(2) HANDOFF_VIEW=liberty $(STAGE) readback_$(2)_liberty \
		$(READBACK)/$(1)_$(2)_liberty.txt $(HANDOFF_STA) $(FLOW)/scripts/handoff_readback.tcl -- \
		$(FLOW)/scripts/handoff_readback.tcl $(FLOW)/scripts/handoff_figures.tcl $(FLOW)/scripts/shift_clock_gates.tcl $(FLOW)/config/platform.tcl \
		$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2)_ss.lib $(READBACK)/$(1)_$(2)_boundary.sdc \
		$(READBACK)/$(1)_$(2)_boundary_reference.txt
	$(call handoff_env,$(1)) HANDOFF_MODE=$(2) HANDOFF_VIEW=pair $(STAGE) readback_$(2)_pair \
		$(READBACK)/$(1)_$(2)_pair.txt $(HANDOFF_STA) $(FLOW)/scripts/handoff_readback.tcl -- \
		$(FLOW)/scripts/handoff_readback.tcl $(FLOW)/scripts/handoff_figures.tcl $(FLOW)/scripts/shift_clock_gates.tcl $(FLOW)/config/platform.tcl \
		$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2)_ss_late.lib $(HANDOFF)/$(1)/$(1)_$(2)_ss_early.lib \
		$(READBACK)/$(1)_$(2)_boundary.sdc $(READBACK)/$(1)_$(2)_boundary_reference.txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_views,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_timing,$(level),$(mode),$(corner))))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(eval $(call handoff_readback,$(level),$(mode)))))

# Bad copies of the slice's views, each of which the read-back must reject
handoff-cases: handoff-wrapper-case timing-view-case
	FLOW_DIR=$(FLOW) THREADS=$(THREADS) HANDOFF_DB=$(BUILD)/swz_slice/final.odb \
		bash $(FLOW)/scripts/handoff_cases.sh $(HANDOFF) $(HANDOFF_CASES)

# A block SPEF without its port section, which the wrapper read-back's
# rewrite must reject
.PHONY: handoff-wrapper-case
handoff-wrapper-case:
	@mkdir -p $(HANDOFF_CASES)
	@log=$(HANDOFF_CASES)/wrapper_spef_without_ports.log; \
	if CASE_OUT=$(HANDOFF_CASES) tclsh tests/cases/wrapper_spef_without_ports/rewrite.tcl > $$log 2>&1; then \
		echo "wrapper read-back accepted tests/cases/wrapper_spef_without_ports, see $$log"; exit 1; \
	elif ! grep -q "names no ports" $$log; then \
		echo "wrapper read-back failed on tests/cases/wrapper_spef_without_ports for another reason, see $$log"; exit 1; \
	else \
		echo "wrapper read-back rejected tests/cases/wrapper_spef_without_ports, as it must: $$(head -n 1 $$log)"; \
	fi

# Figures for the integration notes
INTEGRATION_DB ?= $(BUILD)/swz_top/final.odb
INTEGRATION_BUMPS ?= $(dir $(INTEGRATION_DB))bumps
INTEGRATION_FIGURES ?= $(BUILD)/integration/figures.txt
integration_figures = INTEGRATION_DB=$(1) INTEGRATION_BUMPS=$(2) \
	$(HANDOFF_OPENROAD) $(FLOW)/scripts/integration_figures.tcl

.PHONY: integration-figures integration-figures-case
integration-figures:
	@mkdir -p $(dir $(INTEGRATION_FIGURES))
	@$(call integration_figures,$(INTEGRATION_DB),$(INTEGRATION_BUMPS)) | tee $(INTEGRATION_FIGURES); \
		exit $${PIPESTATUS[0]}

# The slice's database in place of the top's, with pins on one edge and a grid
# up to M6
INTEGRATION_CASE_DB ?= $(BUILD)/swz_slice/final.odb
integration-figures-case:
	$(call expect_failure,integration figures,tests/cases/integration_slice_database,FAIL: VDD has no special wire on M9,\
		$(call integration_figures,$(INTEGRATION_CASE_DB),$(dir $(INTEGRATION_CASE_DB))))
