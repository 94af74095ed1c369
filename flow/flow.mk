# Physical flow of the slice and the top

FLOW := flow
THREADS ?= 4

# The top runs at a fixed thread count, so that its runs repeat
TOP_THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

SLICE_BUILD := $(BUILD)/swz_slice
TOP_BUILD := $(BUILD)/swz_top
STAGE := bash $(FLOW)/scripts/run_stage.sh
OPENROAD_STAGE := bash $(FLOW)/scripts/openroad_stage.sh

# RTL file lists
design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),$(fallback_files_$(1)))
fallback_files_swz_slice := $(wildcard rtl/common/*.v rtl/slice/*.v)
fallback_files_swz_top := $(wildcard rtl/common/*.v rtl/slice/*.v rtl/top/*.v)

# Stage inputs
SESSION := $(FLOW)/scripts/session.tcl $(FLOW)/config/platform.tcl $(FLOW)/config/rules.tcl \
	$(FLOW)/config/floorplan.tcl \
	$(FLOW)/scripts/openroad_stage.sh $(FLOW)/scripts/layout_image.py
SYNTH_SCRIPTS := $(FLOW)/yosys/synth.tcl $(FLOW)/yosys/abc_delay.script \
	$(FLOW)/config/platform.tcl $(FLOW)/config/synth.tcl

slice_env = DESIGN=swz_slice BUILD_DIR=$(SLICE_BUILD) FLOW_DIR=$(FLOW) THREADS=$(THREADS) \
	SDC_FILE=$(FLOW)/sdc/swz_slice_func.sdc
top_env = DESIGN=swz_top BUILD_DIR=$(TOP_BUILD) FLOW_DIR=$(FLOW) THREADS=$(TOP_THREADS) \
	SDC_FILE=$(FLOW)/sdc/swz_top_func.sdc SLICE_DIR=$(SLICE_BUILD) \
	BLOCK_LEFS=$(SLICE_BUILD)/swz_slice.lef
TRUNK_REPAIR := $(FLOW)/scripts/trunk_repair.sh $(FLOW)/scripts/trunk_hold.tcl $(FLOW)/scripts/trunk_route.tcl \
	$(FLOW)/scripts/trunk_splice.py $(FLOW)/scripts/trunk_final.tcl $(FLOW)/scripts/trunk_guides.tcl \
	$(FLOW)/scripts/trunk_neighbours.tcl $(FLOW)/config/trunk_repair.tcl
TRUNK_LAYERS := $(FLOW)/scripts/trunk_layers.sh $(FLOW)/scripts/trunk_layers_hold.tcl \
	$(FLOW)/scripts/trunk_layer_procs.tcl $(FLOW)/scripts/trunk_layers_markers.py $(FLOW)/scripts/trunk_route.tcl \
	$(FLOW)/scripts/trunk_splice.py $(FLOW)/scripts/trunk_final.tcl $(FLOW)/scripts/trunk_guides.tcl \
	$(FLOW)/scripts/trunk_neighbours.tcl $(FLOW)/config/trunk_layers.tcl $(FLOW)/config/top_route.tcl \
	$(FLOW)/config/route.tcl
SLICE_SDC := $(FLOW)/sdc/swz_slice_func.sdc $(FLOW)/sdc/swz_environment.sdc
TOP_SDC := $(FLOW)/sdc/swz_top_func.sdc $(FLOW)/sdc/swz_environment.sdc

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-abstract
.PHONY: slice-cts slice-route slice-gds slice-abstract-early slice-view-pair timing-view-case trunk-splice-case
.PHONY: top-constraints constraint-check-case
.PHONY: top-synth top-floorplan top-place top-ir top-sources ci-flow check-floorplan check-floorplan-cases
.PHONY: top-cts top-route top-gds

# Slice
slice-synth:
	$(slice_env) VERILOG_FILES="$(call design_files,swz_slice)" $(STAGE) 1_synth $(SLICE_BUILD)/1_synth.v \
		yosys -c $(FLOW)/yosys/synth.tcl -- $(SYNTH_SCRIPTS) $(call design_files,swz_slice)
	@cat $(SLICE_BUILD)/reports/synth_cells.txt

slice-floorplan: slice-synth
	$(slice_env) $(STAGE) 2_floorplan $(SLICE_BUILD)/2_floorplan.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/slice_floorplan.tcl 2_floorplan -- \
		$(SESSION) $(FLOW)/scripts/slice_floorplan.tcl $(FLOW)/config/floorplan.tcl \
		$(SLICE_SDC) $(SLICE_BUILD)/1_synth.v
	$(slice_env) $(STAGE) 3_pdn $(SLICE_BUILD)/3_pdn.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/slice_pdn.tcl 3_pdn -- \
		$(SESSION) $(FLOW)/scripts/slice_pdn.tcl $(FLOW)/config/power.tcl $(SLICE_BUILD)/2_floorplan.odb
	$(slice_env) $(STAGE) 4_rules $(SLICE_BUILD)/4_rules.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/rules.tcl 4_rules -- \
		$(SESSION) $(FLOW)/scripts/rules.tcl $(SLICE_BUILD)/3_pdn.odb

slice-gpl: slice-floorplan
	$(slice_env) $(STAGE) 5_scan $(SLICE_BUILD)/5_scan.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/scan.tcl 5_scan -- \
		$(SESSION) $(FLOW)/scripts/scan.tcl $(FLOW)/config/scan.tcl $(SLICE_SDC) $(SLICE_BUILD)/4_rules.odb
	$(slice_env) $(STAGE) 6_gpl $(SLICE_BUILD)/6_gpl.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/global_place.tcl 6_gpl -- \
		$(SESSION) $(FLOW)/scripts/global_place.tcl $(FLOW)/config/place.tcl $(SLICE_SDC) \
		$(SLICE_BUILD)/5_scan.odb

slice-place: slice-gpl
	$(slice_env) $(STAGE) 7_dpl $(SLICE_BUILD)/7_dpl.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/detail_place.tcl 7_dpl -- \
		$(SESSION) $(FLOW)/scripts/detail_place.tcl $(FLOW)/config/place.tcl $(SLICE_SDC) \
		$(SLICE_BUILD)/6_gpl.odb

# Scan chains and clock tree
slice-cts: slice-place
	$(slice_env) $(STAGE) 8_scan_stitch $(SLICE_BUILD)/8_scan_stitch.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/scan_stitch.tcl 8_scan_stitch -- \
		$(SESSION) $(FLOW)/scripts/scan_stitch.tcl $(FLOW)/config/scan.tcl \
		$(SLICE_SDC) $(SLICE_BUILD)/7_dpl.odb
	$(slice_env) $(STAGE) 9_cts $(SLICE_BUILD)/9_cts.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/clock_tree.tcl 9_cts -- \
		$(SESSION) $(FLOW)/scripts/clock_tree.tcl $(FLOW)/config/cts.tcl $(SLICE_SDC) \
		$(SLICE_BUILD)/8_scan_stitch.odb
	@cat $(SLICE_BUILD)/reports/9_cts.clock.txt

# Routing and timing ECO
slice-route: slice-cts
	$(slice_env) $(STAGE) 10_grt $(SLICE_BUILD)/10_grt.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/global_route.tcl 10_grt -- \
		$(SESSION) $(FLOW)/scripts/global_route.tcl $(FLOW)/scripts/trunk_route.tcl \
		$(FLOW)/config/cts.tcl $(FLOW)/config/route.tcl \
		$(SLICE_SDC) $(SLICE_BUILD)/9_cts.odb
	@cat $(SLICE_BUILD)/reports/10_grt.txt $(SLICE_BUILD)/reports/10_grt.clock.txt
	$(slice_env) $(STAGE) 11_drt $(SLICE_BUILD)/final.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/detail_route.tcl final -- \
		$(SESSION) $(FLOW)/scripts/detail_route.tcl $(FLOW)/config/cts.tcl $(FLOW)/config/route.tcl \
		$(SLICE_SDC) $(SLICE_BUILD)/10_grt.odb
	@cat $(SLICE_BUILD)/reports/11_drt.txt $(SLICE_BUILD)/reports/11_drt.clock.txt
	$(slice_env) $(STAGE) 12_eco $(SLICE_BUILD)/reports/12_eco.txt \
		bash $(FLOW)/scripts/eco.sh -- \
		$(SESSION) $(FLOW)/scripts/eco.sh $(FLOW)/scripts/extract.tcl $(FLOW)/scripts/eco.tcl $(FLOW)/scripts/eco_slew.tcl \
		$(TRUNK_REPAIR) \
		$(FLOW)/config/cts.tcl $(FLOW)/config/route.tcl $(FLOW)/config/eco.tcl \
		$(SLICE_SDC) $(SLICE_BUILD)/11_drt.odb
	@cat $(SLICE_BUILD)/reports/12_eco.txt $(SLICE_BUILD)/reports/12_eco.clock.txt $(SLICE_BUILD)/reports/12_trunk.txt
# The trunk layer stage, as at the top, on the database that the ECO wrote
# in place; the guides come from detailed routing, since that database is
# written from a DEF. With no trunk wire below M5 it writes its input
# unchanged, and final.odb stays as it is.
	$(slice_env) $(STAGE) 12_trunk_layers $(SLICE_BUILD)/12_trunk_layers.odb \
		bash $(FLOW)/scripts/trunk_layers.sh final 11_drt -- \
		$(SESSION) $(TRUNK_LAYERS) $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/stamps/12_eco.sha256
	@cat $(SLICE_BUILD)/reports/12_trunk_layers.txt
	cmp -s $(SLICE_BUILD)/12_trunk_layers.odb $(SLICE_BUILD)/final.odb || { \
		cp $(SLICE_BUILD)/12_trunk_layers.odb $(SLICE_BUILD)/final.odb && \
		cp $(SLICE_BUILD)/12_trunk_layers.def $(SLICE_BUILD)/final.def; }

# The SRAM macros have no GDS in the kit, so their cells stay empty
slice-gds: slice-route
	$(slice_env) $(STAGE) gds $(SLICE_BUILD)/final.gds \
		bash $(FLOW)/scripts/stream_gds.sh 'fake.*' -- \
		$(FLOW)/scripts/stream_gds.sh $(FLOW)/scripts/stream_gds.py $(SLICE_BUILD)/final.def

# Slice abstract for the top
slice-abstract: slice-route
	$(slice_env) $(STAGE) abstract $(SLICE_BUILD)/swz_slice_ff.lib \
		bash $(FLOW)/scripts/abstract.sh final -- \
		$(SESSION) $(FLOW)/scripts/abstract.sh $(FLOW)/scripts/abstract.tcl $(FLOW)/scripts/timing_view.tcl \
		$(FLOW)/config/route.tcl \
		$(SLICE_SDC) $(SLICE_BUILD)/final.odb

# The view pair, early and late arcs at each corner, for the boundary check
# and the hand-off. The top's flow and signoff read the views above.
slice-view-pair: slice-abstract
	$(slice_env) $(STAGE) view_pair $(SLICE_BUILD)/swz_slice_ff_late.lib \
		bash $(FLOW)/scripts/view_pair.sh -- \
		$(SESSION) $(FLOW)/scripts/view_pair.sh $(FLOW)/scripts/abstract.tcl $(FLOW)/scripts/timing_view.tcl \
		$(FLOW)/config/route.tcl $(SLICE_SDC) $(SLICE_BUILD)/final.odb \
		$(foreach corner,ss tt ff,$(SLICE_BUILD)/swz_slice_abstract_$(corner).spef)

# Early views from the placed slice, for CI
slice-abstract-early: slice-place
	$(slice_env) $(STAGE) abstract_early $(SLICE_BUILD)/swz_slice_ff.lib \
		bash $(FLOW)/scripts/abstract.sh 7_dpl -- \
		$(SESSION) $(FLOW)/scripts/abstract.sh $(FLOW)/scripts/abstract.tcl $(FLOW)/scripts/timing_view.tcl \
		$(FLOW)/config/route.tcl \
		$(SLICE_SDC) $(SLICE_BUILD)/7_dpl.odb

# A model with an input check that no measurement covers, which the view
# writer must reject
timing-view-case:
	@mkdir -p $(BUILD)/cases
	@log=$(BUILD)/cases/timing_view_unmeasured_pin.log; \
	if tclsh tests/cases/timing_view_unmeasured_pin/rewrite.tcl > $$log 2>&1; then \
		echo "timing view writer accepted tests/cases/timing_view_unmeasured_pin, see $$log"; exit 1; \
	elif ! grep -q "fill_resident: no min slack" $$log; then \
		echo "timing view writer failed on tests/cases/timing_view_unmeasured_pin for another reason, see $$log"; exit 1; \
	else \
		echo "timing view writer rejected tests/cases/timing_view_unmeasured_pin, as it must: $$(head -n 1 $$log)"; \
	fi

# A trunk net whose connections differ in the trunk-hold DEF, which the
# splice must reject
trunk-splice-case:
	@mkdir -p $(BUILD)/cases
	@log=$(BUILD)/cases/trunk_splice_changed_net.log; case=tests/cases/trunk_splice_changed_net; \
	if python3 $(FLOW)/scripts/trunk_splice.py $$case/level.def $$case/hold.def $$case/nets.txt \
		$(BUILD)/cases/trunk_splice_changed_net.def > $$log 2>&1; then \
		echo "trunk splice accepted $$case, see $$log"; exit 1; \
	elif ! grep -q "clknet_leaf_0_sclk has other connections" $$log; then \
		echo "trunk splice failed on $$case for another reason, see $$log"; exit 1; \
	else \
		echo "trunk splice rejected $$case, as it must: $$(head -n 1 $$log)"; \
	fi

# Top constraint check on the synthesized netlist, with whatever slice views
# the build holds (the early ones in CI)
TOP_CONSTRAINTS := openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOW)/scripts/top_constraints.tcl
top-constraints:
	$(top_env) THREADS=$(THREADS) CHECK_SETUP_REPORT=$(TOP_BUILD)/reports/synth_check_setup.txt $(TOP_CONSTRAINTS)

# A slice view without the miss_mshr[3] arc leaves the miss arbiter's eight
# mshr[3] registers unconstrained, and the top's constraint check must name
# exactly those
constraint-check-case:
	@case=$(BUILD)/cases/slice_view_lost_arc; log=$$case.log; report=$$case/check_setup.txt; \
	mkdir -p $$case; rm -f $$report; \
	ln -sfn $(abspath $(SLICE_BUILD)/swz_slice.lef) $$case/swz_slice.lef; \
	tclsh tests/cases/slice_view_lost_arc/remove_arcs.tcl $(SLICE_BUILD)/swz_slice_ss.lib \
		$$case/swz_slice_ss.lib 'miss_mshr[3]' || exit 1; \
	if $(top_env) THREADS=$(THREADS) SLICE_DIR=$$case CHECK_SETUP_REPORT=$$report $(TOP_CONSTRAINTS) > $$log 2>&1; then \
		echo "top constraint check accepted tests/cases/slice_view_lost_arc, see $$log"; exit 1; \
	fi; \
	named=0; \
	for slice in 0 1 2 3 4 5 6 7; do \
		grep -qsxF "  u_miss_arbiter.g_hold[$$slice].mshr[3]_reg/D" $$report && named=$$((named + 1)); \
	done; \
	if ! grep -q "FLW-0003.*(8 items)" $$log || [ $$named -ne 8 ]; then \
		echo "top constraint check failed on tests/cases/slice_view_lost_arc for another reason, see $$log"; exit 1; \
	else \
		echo "top constraint check rejected tests/cases/slice_view_lost_arc, as it must: $$(grep -m1 FLW-0003 $$log)"; \
	fi

# CI checks
ci-flow: slice-gpl check-floorplan check-floorplan-cases

check-floorplan: slice-place
	$(slice_env) openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOW)/scripts/check_floorplan.tcl

# Top
top-synth:
	$(top_env) VERILOG_FILES="$(call design_files,swz_top)" $(STAGE) 1_synth $(TOP_BUILD)/1_synth.v \
		yosys -c $(FLOW)/yosys/synth.tcl -- $(SYNTH_SCRIPTS) $(call design_files,swz_top)
	@cat $(TOP_BUILD)/reports/synth_cells.txt

top-floorplan: top-synth slice-abstract
	$(top_env) $(STAGE) 2_floorplan $(TOP_BUILD)/2_floorplan.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/top_floorplan.tcl 2_floorplan -- \
		$(SESSION) $(FLOW)/scripts/top_floorplan.tcl $(FLOW)/config/floorplan.tcl \
		$(TOP_SDC) $(TOP_BUILD)/1_synth.v $(SLICE_BUILD)/swz_slice.lef $(SLICE_BUILD)/swz_slice_ss.lib
	$(top_env) $(STAGE) 3_pdn $(TOP_BUILD)/3_pdn.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/top_pdn.tcl 3_pdn -- \
		$(SESSION) $(FLOW)/scripts/top_pdn.tcl $(FLOW)/config/power.tcl $(TOP_BUILD)/2_floorplan.odb
	$(top_env) $(STAGE) 4_rules $(TOP_BUILD)/4_rules.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/rules.tcl 4_rules -- \
		$(SESSION) $(FLOW)/scripts/rules.tcl $(TOP_BUILD)/3_pdn.odb

top-place: top-floorplan
	$(top_env) $(STAGE) 5_scan $(TOP_BUILD)/5_scan.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/scan.tcl 5_scan -- \
		$(SESSION) $(FLOW)/scripts/scan.tcl $(FLOW)/config/scan.tcl $(TOP_SDC) $(TOP_BUILD)/4_rules.odb
	$(top_env) $(STAGE) 6_gpl $(TOP_BUILD)/6_gpl.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/top_global_place.tcl 6_gpl -- \
		$(SESSION) $(FLOW)/scripts/top_global_place.tcl $(FLOW)/config/place.tcl \
		$(FLOW)/config/top_place.tcl $(TOP_SDC) $(TOP_BUILD)/5_scan.odb
	$(top_env) $(STAGE) 7_dpl $(TOP_BUILD)/7_dpl.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/detail_place.tcl 7_dpl -- \
		$(SESSION) $(FLOW)/scripts/detail_place.tcl $(FLOW)/config/place.tcl $(TOP_SDC) \
		$(TOP_BUILD)/6_gpl.odb

# IR sources under the bumps of the final grid (stage 12_bumps)
# These are committed as signoff/swz_top.sources.toml, and signoff compares
# them with this build.
top-sources: top-route
	$(top_env) SOURCES_FILE=$(TOP_BUILD)/bump_sources.toml SOURCES_DB=$(TOP_BUILD)/12_bumps.odb \
		SOURCES_BUMPS=$(TOP_BUILD)/bumps $(STAGE) sources $(TOP_BUILD)/bump_sources.toml \
		openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOW)/scripts/bump_sources.tcl -- \
		$(SESSION) $(FLOW)/scripts/bump_sources.tcl $(TOP_BUILD)/12_bumps.odb \
		$(TOP_BUILD)/bumps/bumps_VDD.loc $(TOP_BUILD)/bumps/bumps_VSS.loc

# Top scan chains and clock trees
TOP_TIMING := $(SLICE_BUILD)/swz_slice_ss.lib $(SLICE_BUILD)/swz_slice_ff.lib
top-cts: top-place
	$(top_env) $(STAGE) 8_scan_stitch $(TOP_BUILD)/8_scan_stitch.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/scan_stitch.tcl 8_scan_stitch -- \
		$(SESSION) $(FLOW)/scripts/scan_stitch.tcl $(FLOW)/config/scan.tcl \
		$(TOP_SDC) $(TOP_BUILD)/7_dpl.odb
	$(top_env) $(STAGE) 9_cts $(TOP_BUILD)/9_cts.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/top_clock_tree.tcl 9_cts -- \
		$(SESSION) $(FLOW)/scripts/top_session.tcl $(FLOW)/scripts/top_clock_tree.tcl \
		$(FLOW)/scripts/clock_trim.tcl $(FLOW)/config/top_cts.tcl $(TOP_SDC) $(TOP_TIMING) \
		$(TOP_BUILD)/8_scan_stitch.odb
	@cat $(TOP_BUILD)/reports/9_cts.clock.txt

# Top routing, ECO and timing
top-route: top-cts
	$(top_env) $(STAGE) 10_grt $(TOP_BUILD)/10_grt.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/top_global_route.tcl 10_grt -- \
		$(SESSION) $(FLOW)/scripts/top_session.tcl $(FLOW)/scripts/top_global_route.tcl \
		$(FLOW)/scripts/trunk_route.tcl $(FLOW)/scripts/trunk_cells.tcl \
		$(FLOW)/config/top_cts.tcl $(FLOW)/config/top_route.tcl \
		$(TOP_SDC) $(TOP_TIMING) \
		$(TOP_BUILD)/9_cts.odb
	@cat $(TOP_BUILD)/reports/10_grt.txt $(TOP_BUILD)/reports/10_grt.clock.txt
	$(top_env) $(STAGE) 11_drt $(TOP_BUILD)/final.odb \
		$(OPENROAD_STAGE) $(FLOW)/scripts/top_detail_route.tcl final -- \
		$(SESSION) $(FLOW)/scripts/top_session.tcl $(FLOW)/scripts/top_detail_route.tcl \
		$(FLOW)/config/top_cts.tcl $(FLOW)/config/top_route.tcl $(TOP_SDC) $(TOP_TIMING) \
		$(TOP_BUILD)/10_grt.odb
	@cat $(TOP_BUILD)/reports/11_drt.txt
	$(top_env) SHIFT_SDC_FILE=$(FLOW)/sdc/swz_top_shift.sdc $(STAGE) 12_eco $(TOP_BUILD)/reports/12_eco.txt \
		bash $(FLOW)/scripts/top_eco.sh -- \
		$(SESSION) $(FLOW)/scripts/top_session.tcl $(FLOW)/scripts/top_eco.sh $(FLOW)/scripts/extract.tcl \
		$(FLOW)/scripts/top_eco.tcl $(FLOW)/scripts/eco_slew.tcl $(FLOW)/scripts/top_eco_repairs.tcl $(FLOW)/scripts/shift_clock_gates.tcl $(FLOW)/config/top_cts.tcl $(FLOW)/config/top_route.tcl \
		$(TRUNK_REPAIR) \
		$(FLOW)/config/route.tcl $(FLOW)/config/eco.tcl $(TOP_SDC) $(FLOW)/sdc/swz_top_shift.sdc \
		$(TOP_TIMING) $(TOP_BUILD)/11_drt.odb
	@cat $(TOP_BUILD)/reports/12_eco_hold_*.txt $(TOP_BUILD)/reports/12_eco.txt $(TOP_BUILD)/reports/12_trunk.txt
	$(top_env) $(STAGE) 12_slew $(TOP_BUILD)/12_slew.odb \
		bash $(FLOW)/scripts/top_slew.sh -- \
		$(SESSION) $(FLOW)/scripts/top_session.tcl $(FLOW)/scripts/top_slew.sh $(FLOW)/scripts/top_slew.tcl \
		$(FLOW)/scripts/extract.tcl $(FLOW)/scripts/top_eco_repairs.tcl $(FLOW)/scripts/shift_clock_gates.tcl \
		$(FLOW)/config/top_cts.tcl $(FLOW)/config/top_route.tcl $(FLOW)/config/route.tcl \
		$(TOP_SDC) $(TOP_TIMING) $(TOP_BUILD)/stamps/12_eco.sha256
	@cat $(TOP_BUILD)/reports/12_slew.txt
	$(top_env) $(STAGE) 12_bumps $(TOP_BUILD)/12_bumps.odb \
		openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOW)/scripts/top_bumps.tcl -- \
		$(SESSION) $(FLOW)/scripts/top_bumps.tcl $(FLOW)/scripts/bump_columns.tcl $(FLOW)/config/power.tcl \
		$(TOP_BUILD)/12_slew.odb
	@cat $(TOP_BUILD)/reports/12_bumps.txt
	$(top_env) $(STAGE) 12_trunk_layers $(TOP_BUILD)/12_trunk_layers.odb \
		bash $(FLOW)/scripts/trunk_layers.sh 12_bumps 12_eco_routed -- \
		$(SESSION) $(TRUNK_LAYERS) $(TOP_BUILD)/12_bumps.odb $(TOP_BUILD)/stamps/12_eco.sha256
	@cat $(TOP_BUILD)/reports/12_trunk_layers.txt
	$(top_env) SHIFT_SDC_FILE=$(FLOW)/sdc/swz_top_shift.sdc $(STAGE) 12_hold $(TOP_BUILD)/12_hold.odb \
		bash $(FLOW)/scripts/top_hold.sh -- \
		$(SESSION) $(FLOW)/scripts/top_session.tcl $(FLOW)/scripts/top_hold.sh $(FLOW)/scripts/top_hold_vt.tcl \
		$(FLOW)/scripts/extract.tcl $(FLOW)/scripts/shift_clock_gates.tcl $(FLOW)/config/top_cts.tcl \
		$(FLOW)/config/top_route.tcl $(FLOW)/config/route.tcl $(TOP_SDC) $(FLOW)/sdc/swz_top_shift.sdc \
		$(TOP_TIMING) $(TOP_BUILD)/12_trunk_layers.odb
	@cat $(TOP_BUILD)/reports/12_hold.txt
	cmp -s $(TOP_BUILD)/12_hold.odb $(TOP_BUILD)/final.odb || { \
		cp $(TOP_BUILD)/12_hold.odb $(TOP_BUILD)/final.odb && \
		cp $(TOP_BUILD)/12_hold.def $(TOP_BUILD)/final.def; }
	$(top_env) SHIFT_SDC_FILE=$(FLOW)/sdc/swz_top_shift.sdc $(STAGE) 12_sta $(TOP_BUILD)/reports/12_sta.txt \
		bash $(FLOW)/scripts/top_sta.sh -- \
		$(SESSION) $(FLOW)/scripts/top_session.tcl $(FLOW)/scripts/top_sta.sh $(FLOW)/scripts/top_sta.tcl $(FLOW)/scripts/shift_clock_gates.tcl \
		$(FLOW)/scripts/extract.tcl $(FLOW)/config/route.tcl \
		$(FLOW)/config/top_cts.tcl $(FLOW)/config/top_route.tcl $(TOP_SDC) $(FLOW)/sdc/swz_top_shift.sdc \
		$(TOP_TIMING) $(TOP_BUILD)/final.odb
	@cat $(TOP_BUILD)/reports/12_sta.txt

# The slices' layout comes from their own GDS. Their SRAMs have no GDS in
# the kit, so the picture draws their outlines from the kit's LEF.
top-gds: top-route
	$(top_env) BLOCK_GDS=$(SLICE_BUILD)/final.gds $(STAGE) gds $(TOP_BUILD)/final.gds \
		bash $(FLOW)/scripts/stream_gds.sh 'fake.*' -- \
		$(FLOW)/scripts/stream_gds.sh $(FLOW)/scripts/stream_gds.py $(TOP_BUILD)/final.def \
		$(SLICE_BUILD)/final.gds
	$(top_env) $(STAGE) picture $(TOP_BUILD)/top_layout.png \
		klayout -zz -r $(FLOW)/scripts/top_picture.py -rd gds=$(abspath $(TOP_BUILD)/final.gds) \
		-rd png=$(abspath $(TOP_BUILD)/top_layout.png) \
		-rd spine_png=$(abspath $(TOP_BUILD)/top_layout_spine.png) -- \
		$(FLOW)/scripts/top_picture.py $(TOP_BUILD)/final.gds

# Early IR drop and spine congestion
top-ir: top-place
	$(top_env) $(STAGE) ir $(TOP_BUILD)/reports/ir.txt \
		openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOW)/scripts/top_ir.tcl -- \
		$(SESSION) $(FLOW)/scripts/top_ir.tcl $(FLOW)/config/power.tcl $(TOP_SDC) \
		$(TOP_BUILD)/7_dpl.odb $(SLICE_BUILD)/swz_slice_power.txt
	@cat $(TOP_BUILD)/reports/ir.txt
	$(top_env) $(STAGE) congestion $(TOP_BUILD)/reports/congestion.txt \
		openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOW)/scripts/congestion.tcl -- \
		$(SESSION) $(FLOW)/scripts/congestion.tcl $(TOP_BUILD)/7_dpl.odb
	@cat $(TOP_BUILD)/reports/congestion.txt

# The floorplan check must reject settings that plan the slice pins on the
# wrong edge
check-floorplan-cases: slice-place
	@if $(slice_env) FLOORPLAN_SETTINGS=tests/cases/floorplan_wrong_pin_side/floorplan.tcl \
		openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOW)/scripts/check_floorplan.tcl \
		> $(SLICE_BUILD)/logs/check_floorplan_wrong_pin_side.log 2>&1; then \
		echo "floorplan check accepted tests/cases/floorplan_wrong_pin_side"; exit 1; \
	else \
		echo "floorplan check rejected tests/cases/floorplan_wrong_pin_side, as it must"; \
	fi
