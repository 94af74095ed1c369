# Project target checks

CHECKS := scripts/checks
CHECKS_BUILD := $(BUILD)/checks
CHECK_STA := sta -no_splash -threads $(THREADS) -exit
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# Check inputs
CHECK_SLICE_DB ?= $(BUILD)/swz_slice/final.odb
CHECK_SLICE_FLOORPLAN_DB ?= $(BUILD)/swz_slice/2_floorplan.odb
CHECK_TOP_DB ?= $(BUILD)/swz_top/final.odb
CHECK_SLICE_NETLIST ?= $(BUILD)/signoff/swz_slice/layout/final.v
CHECK_TOP_NETLIST ?= $(BUILD)/signoff/swz_top/layout/final.v
# Folders with SS.spef, TT.spef and FF.spef. The top's may be "none" before
# it is routed, and its wires then count as zero and the flat checks fail.
CHECK_SLICE_PARASITICS ?= $(BUILD)/signoff/swz_slice/parasitics
CHECK_TOP_PARASITICS ?= $(BUILD)/signoff/swz_top/parasitics
# Placed top, for a netlist before signoff has laid it out (check-top-netlist)
CHECK_TOP_PLACED_DB ?= $(BUILD)/swz_top/7_dpl.odb
# Folder with the slice's timing views swz_slice_ss.lib, swz_slice_tt.lib and
# swz_slice_ff.lib, which signoff times the top on
CHECK_SLICE_VIEWS ?= $(BUILD)/swz_slice

CHECK_CORNERS ?= SS TT FF
CHECK_TIMING_CORNERS ?= SS FF
CHECK_MODES ?= func shift
CHECK_BOUNDARY_CORNERS ?= SS FF
CHECK_BOUNDARY_MODES ?= func shift
SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7

# Target limits
# The instance counts and the outline are given only roughly, so we hold
# each level's count and the total within 10%, the aspect within 20% of 2:1
# and the starting utilization within one point. The counts are the plan's
# corrected ones (section Instance count), and the first estimates are only
# printed.
LIMIT_SLICE_INSTANCES := 23000
LIMIT_TOP_INSTANCES := 45600
LIMIT_TOTAL_INSTANCES := 230000
LIMIT_INSTANCES_TOLERANCE_PCT := 10
ESTIMATE_SLICE_INSTANCES := 22000
ESTIMATE_TOP_INSTANCES := 15000
ESTIMATE_TOTAL_INSTANCES := 190000
LIMIT_SLVT_PCT := 35
LIMIT_UTILIZATION_PCT := 52
LIMIT_UTILIZATION_TOLERANCE_PCT := 1
LIMIT_ASPECT := 2.0
LIMIT_ASPECT_TOLERANCE_PCT := 20
LIMIT_CHANNEL_UM := 12
LIMIT_HIT_LATENCY_CYCLES := 13
LIMIT_INSERTION_PS := 600
LIMIT_TRUNK_PS := 300
LIMIT_SLICE_TREE_PS := 250
# Slack across a slice pin, views against flat. Views written with their
# wire loads agreed within 6.6 ps in run r18, so 10 ps passes a faithful arc
# and catches one without its wires.
LIMIT_BOUNDARY_TOLERANCE_PS := 10

.PHONY: check-targets check-targets-cases check-top-netlist
.PHONY: check-sizes check-sizes-case check-latency check-latency-cases
.PHONY: check-clock check-clock-slice check-clock-top check-clock-cases
.PHONY: check-flat-timing check-flat-timing-case check-boundary check-boundary-case
.PHONY: check-boundary-reference-case

check-targets: check-sizes check-latency check-clock check-flat-timing check-boundary
check-targets-cases: check-sizes-case check-latency-cases check-clock-cases check-flat-timing-case \
	check-boundary-case check-boundary-reference-case

# Runs a check on a bad input, which it must reject with the expected FAIL line:
# $(call expect_failure,check,case,FAIL text,command)
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/cases
	@log=$(CHECKS_BUILD)/cases/$(notdir $(2)).log; \
	if $(4) > $$log 2>&1; then \
		echo "$(1) passed $(2), which it must reject, see $$log"; exit 1; \
	elif ! grep -q "$(3)" $$log; then \
		echo "$(1) failed on $(2) without '$(3)', see $$log"; exit 1; \
	else \
		echo "$(1) rejected $(2), as it must: $$(grep -m1 '$(3)' $$log)"; \
	fi
endef

# Size targets
size_env = SLICE_FLOORPLAN_DB=$(CHECK_SLICE_FLOORPLAN_DB) BLOCK_MASTER=swz_slice BLOCK_COUNT=8 \
	SLICE_INSTANCES=$(LIMIT_SLICE_INSTANCES) TOP_INSTANCES=$(LIMIT_TOP_INSTANCES) \
	TOTAL_INSTANCES=$(LIMIT_TOTAL_INSTANCES) INSTANCES_TOLERANCE_PCT=$(LIMIT_INSTANCES_TOLERANCE_PCT) \
	SLICE_ESTIMATE=$(ESTIMATE_SLICE_INSTANCES) TOP_ESTIMATE=$(ESTIMATE_TOP_INSTANCES) \
	TOTAL_ESTIMATE=$(ESTIMATE_TOTAL_INSTANCES) \
	SLVT_LIMIT_PCT=$(LIMIT_SLVT_PCT) UTILIZATION_PCT=$(LIMIT_UTILIZATION_PCT) \
	UTILIZATION_TOLERANCE_PCT=$(LIMIT_UTILIZATION_TOLERANCE_PCT) ASPECT=$(LIMIT_ASPECT) \
	ASPECT_TOLERANCE_PCT=$(LIMIT_ASPECT_TOLERANCE_PCT) CHANNEL_LIMIT_UM=$(LIMIT_CHANNEL_UM)

check-sizes:
	$(size_env) SLICE_DB=$(CHECK_SLICE_DB) TOP_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) $(CHECKS)/size_targets.tcl

# A channel past 12 um, and a slice about 12% under its planned count while
# the total stays within 10%
check-sizes-case:
	@mkdir -p $(CHECKS_BUILD)/cases
	TOP_DB=$(CHECK_TOP_DB) OUTPUT_DB=$(CHECKS_BUILD)/cases/top_wide_channel.odb \
		$(CHECK_OPENROAD) tests/cases/top_wide_channel/move_slice.tcl
	$(call expect_failure,size check,tests/cases/top_wide_channel,FAIL: widest channel,\
		$(size_env) SLICE_DB=$(CHECK_SLICE_DB) TOP_DB=$(CHECKS_BUILD)/cases/top_wide_channel.odb \
		$(CHECK_OPENROAD) $(CHECKS)/size_targets.tcl)
	SLICE_DB=$(CHECK_SLICE_DB) OUTPUT_DB=$(CHECKS_BUILD)/cases/slice_cells_removed.odb \
		$(CHECK_OPENROAD) tests/cases/slice_cells_removed/remove_cells.tcl
	$(call expect_failure,size check,tests/cases/slice_cells_removed,FAIL: swz_slice has,\
		$(size_env) SLICE_DB=$(CHECKS_BUILD)/cases/slice_cells_removed.odb TOP_DB=$(CHECK_TOP_DB) \
		$(CHECK_OPENROAD) $(CHECKS)/size_targets.tcl)

# Hit latency
check-latency:
	@mkdir -p $(CHECKS_BUILD)/bench
	rm -f $(CHECKS_BUILD)/bench/latency.log
	-BENCH_OUT=$(CHECKS_BUILD)/bench sh tb/run.sh latency
	python3 $(CHECKS)/hit_latency.py $(CHECKS_BUILD)/bench/latency.log --limit $(LIMIT_HIT_LATENCY_CYCLES)

check-latency-cases:
	$(call expect_failure,hit latency check,tests/cases/hit_latency_over_limit,FAIL: hit latency 14,\
		python3 $(CHECKS)/hit_latency.py tests/cases/hit_latency_over_limit/latency.log --limit $(LIMIT_HIT_LATENCY_CYCLES))
	$(call expect_failure,hit latency check,tests/cases/hit_latency_missing_figure,FAIL: expected one FIGURE,\
		python3 $(CHECKS)/hit_latency.py tests/cases/hit_latency_missing_figure/latency.log --limit $(LIMIT_HIT_LATENCY_CYCLES))

# Netlist of the placed top, to run the flat checks before signoff has laid
# the top out (with CHECK_TOP_NETLIST=$(CHECKS_BUILD)/swz_top_placed.v and
# CHECK_TOP_PARASITICS=none)
check-top-netlist:
	@mkdir -p $(CHECKS_BUILD)
	NETLIST_DB=$(CHECK_TOP_PLACED_DB) NETLIST_OUT=$(CHECKS_BUILD)/swz_top_placed.v \
		$(CHECK_OPENROAD) $(CHECKS)/write_netlist.tcl

# Flat sessions. Each corner's top and slice parasitics are first joined at
# the slice pins (stitch_spef.py).
slice_flat_env = FLAT_DESIGN=swz_slice FLAT_NETLISTS=$(CHECK_SLICE_NETLIST) FLAT_CLOCK=sclk \
	FLAT_LIBERTY_DIR=$(CHECKS_BUILD)/liberty
top_flat_env = FLAT_DESIGN=swz_top FLAT_NETLISTS="$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)" \
	FLAT_BLOCKS="$(SLICE_INSTANCES)" BLOCK_CLOCK_PIN=sclk FLAT_CLOCK=sclk FLAT_LIBERTY_DIR=$(CHECKS_BUILD)/liberty
stitch = python3 $(CHECKS)/stitch_spef.py --block $(CHECK_SLICE_PARASITICS)/$$corner.spef \
	$(if $(filter none,$(CHECK_TOP_PARASITICS)),,--top $(CHECK_TOP_PARASITICS)/$$corner.spef) \
	--instances $(SLICE_INSTANCES) --out $(CHECKS_BUILD)/parasitics/$$corner
# Flat session with its log
flat_session = $(CHECK_STA) $(1) 2>&1 | tee $(2) | grep -v '^Warning 1212'; [ $${PIPESTATUS[0]} -eq 0 ]

check-clock: check-clock-slice check-clock-top

check-clock-slice:
	@mkdir -p $(CHECKS_BUILD)/clock
	@failed=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
		echo "== swz_slice $$corner $$mode"; \
		$(slice_flat_env) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=flow/sdc/swz_slice_$$mode.sdc \
		FLAT_PARASITICS=$(CHECK_SLICE_PARASITICS)/$$corner.spef INSERTION_LIMIT_PS=$(LIMIT_SLICE_TREE_PS) \
		$(call flat_session,$(CHECKS)/clock_insertion.tcl,$(CHECKS_BUILD)/clock/swz_slice_$${corner}_$$mode.log) \
		|| failed=1; \
	done; done; exit $$failed

check-clock-top:
	@mkdir -p $(CHECKS_BUILD)/clock
	@failed=0; for corner in $(CHECK_CORNERS); do \
		$(stitch) || { failed=1; continue; }; \
		for mode in $(CHECK_MODES); do \
		echo "== swz_top $$corner $$mode"; \
		$(top_flat_env) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=flow/sdc/swz_top_$$mode.sdc \
		FLAT_PARASITICS=$(CHECKS_BUILD)/parasitics/$$corner INSERTION_LIMIT_PS=$(LIMIT_INSERTION_PS) \
		TRUNK_LIMIT_PS=$(LIMIT_TRUNK_PS) BLOCK_TREE_LIMIT_PS=$(LIMIT_SLICE_TREE_PS) \
		$(call flat_session,$(CHECKS)/clock_insertion.tcl,$(CHECKS_BUILD)/clock/swz_top_$${corner}_$$mode.log) \
		|| failed=1; \
	done; done; exit $$failed

# A chain of buffers between the slice's clock pin and its tree, and a
# clock-path slew limit that the tree cannot meet
check-clock-cases:
	@mkdir -p $(CHECKS_BUILD)/cases
	python3 tests/cases/insert_buffers.py $(CHECK_SLICE_NETLIST) $(CHECKS_BUILD)/cases/clock_entry_delay.v \
		--net sclk --side loads --count 30
	$(call expect_failure,clock check,tests/cases/clock_entry_delay,over the insertion limit,\
		$(slice_flat_env) FLAT_NETLISTS=$(CHECKS_BUILD)/cases/clock_entry_delay.v FLAT_CORNER=SS FLAT_MODE=func \
		FLAT_SDC=flow/sdc/swz_slice_func.sdc FLAT_PARASITICS=$(CHECK_SLICE_PARASITICS)/SS.spef \
		INSERTION_LIMIT_PS=$(LIMIT_SLICE_TREE_PS) $(CHECK_STA) $(CHECKS)/clock_insertion.tcl)
	$(call expect_failure,clock check,tests/cases/clock_slew_limit,over the clock-path slew limit,\
		$(slice_flat_env) FLAT_CORNER=SS FLAT_MODE=func \
		FLAT_SDC="flow/sdc/swz_slice_func.sdc tests/cases/clock_slew_limit/clock_slew.sdc" \
		FLAT_PARASITICS=$(CHECK_SLICE_PARASITICS)/SS.spef INSERTION_LIMIT_PS=$(LIMIT_SLICE_TREE_PS) \
		$(CHECK_STA) $(CHECKS)/clock_insertion.tcl)

# Flat setup and hold
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)/timing
	@failed=0; for corner in $(CHECK_TIMING_CORNERS); do \
		$(stitch) || { failed=1; continue; }; \
		for mode in $(CHECK_MODES); do \
		echo "== swz_top $$corner $$mode"; \
		$(top_flat_env) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=flow/sdc/swz_top_$$mode.sdc \
		FLAT_PARASITICS=$(CHECKS_BUILD)/parasitics/$$corner FLAT_REPORT_DIR=$(CHECKS_BUILD)/timing \
		$(call flat_session,$(CHECKS)/flat_timing.tcl,$(CHECKS_BUILD)/timing/swz_top_$${corner}_$$mode.log) \
		|| failed=1; \
	done; done; exit $$failed

# Forty buffers on out_valid
check-flat-timing-case:
	@mkdir -p $(CHECKS_BUILD)/cases
	python3 tests/cases/insert_buffers.py $(CHECK_SLICE_NETLIST) $(CHECKS_BUILD)/cases/slow_slice_output.v \
		--net out_valid --side driver --count 40
	$(call expect_failure,flat timing check,tests/cases/slow_slice_output,FAIL: setup WNS,\
		$(slice_flat_env) FLAT_NETLISTS=$(CHECKS_BUILD)/cases/slow_slice_output.v FLAT_CORNER=SS FLAT_MODE=func \
		FLAT_SDC=flow/sdc/swz_slice_func.sdc FLAT_PARASITICS=$(CHECK_SLICE_PARASITICS)/SS.spef \
		FLAT_REPORT_DIR=$(CHECKS_BUILD)/cases/slow_slice_output $(CHECK_STA) $(CHECKS)/flat_timing.tcl)

# Slack of every path across a slice pin, from the top timed on the slice
# views as signoff times it, against flat
top_view_env = VIEW_DESIGN=swz_top VIEW_NETLIST=$(CHECK_TOP_NETLIST) VIEW_BLOCKS="$(SLICE_INSTANCES)" \
	BLOCK_CLOCK_PIN=sclk VIEW_LIBERTY_DIR=$(CHECKS_BUILD)/liberty
# View and flat sessions of one corner and mode. The view session reads the
# slice's view pair and writes the registers that the port budgets count
# from, and the flat session counts from the same ones.
# $(call boundary_sessions,corner,mode,late view,early view,slack and log base)
define boundary_sessions
	rm -f $(5).views.txt $(5).flat.txt $(5).references.txt; \
	{ $(top_view_env) BOUNDARY_SESSION=view BOUNDARY_SLACKS=$(5).views.txt BOUNDARY_REFERENCES=$(5).references.txt \
		VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC=flow/sdc/swz_top_$(2).sdc \
		VIEW_BLOCK_LATE=$(3) VIEW_BLOCK_EARLY=$(4) VIEW_PARASITICS=$(CHECK_TOP_PARASITICS)/$(1).spef \
		$(call flat_session,$(CHECKS)/boundary_slacks.tcl,$(5).views.log); } && \
	{ $(top_flat_env) BOUNDARY_SESSION=flat BOUNDARY_SLACKS=$(5).flat.txt BOUNDARY_REFERENCES=$(5).references.txt \
		FLAT_CORNER=$(1) FLAT_MODE=$(2) \
		FLAT_SDC=flow/sdc/swz_top_$(2).sdc FLAT_PARASITICS=$(CHECKS_BUILD)/parasitics/$(1) \
		$(call flat_session,$(CHECKS)/boundary_slacks.tcl,$(5).flat.log); }
endef

check-boundary:
	@mkdir -p $(CHECKS_BUILD)/boundary
	@failed=0; for corner in $(CHECK_BOUNDARY_CORNERS); do \
		$(stitch) || { failed=1; continue; }; \
		for mode in $(CHECK_BOUNDARY_MODES); do \
		echo "== swz_top $$corner $$mode"; \
		base=$(CHECKS_BUILD)/boundary/$${corner}_$$mode; \
		view=$(CHECK_SLICE_VIEWS)/swz_slice_$$(echo $$corner | tr A-Z a-z); \
		{ $(call boundary_sessions,$$corner,$$mode,$${view}_late.lib,$${view}_early.lib,$$base); } || \
			{ failed=1; continue; }; \
		tclsh $(CHECKS)/boundary_compare.tcl "$$corner $$mode" $$base.views.txt $$base.flat.txt \
			$(LIMIT_BOUNDARY_TOLERANCE_PS) | tee $$base.compare.log; \
		[ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; done; exit $$failed

# The late view's flt_valid arc 141 ps early, as run r18's view had it
# without wire loads
boundary_case = $(CHECKS_BUILD)/cases/boundary_early_arc
boundary_case_early = $(CHECK_SLICE_VIEWS)/swz_slice_ss_early.lib
check-boundary-case:
	@mkdir -p $(boundary_case)
	tclsh tests/cases/boundary_early_arc/edit_arc.tcl $(CHECK_SLICE_VIEWS)/swz_slice_ss_late.lib \
		$(boundary_case)/swz_slice_ss_late.lib flt_valid -141
	python3 $(CHECKS)/stitch_spef.py --block $(CHECK_SLICE_PARASITICS)/SS.spef --top $(CHECK_TOP_PARASITICS)/SS.spef \
		--instances $(SLICE_INSTANCES) --out $(CHECKS_BUILD)/parasitics/SS
	$(call expect_failure,boundary check,tests/cases/boundary_early_arc,FAIL: SS func setup: .* at u_registers.u_fault_queue,\
		{ { $(call boundary_sessions,SS,func,$(boundary_case)/swz_slice_ss_late.lib,$(boundary_case_early),$(boundary_case)/SS_func); } && \
		tclsh $(CHECKS)/boundary_compare.tcl "SS func" $(boundary_case)/SS_func.views.txt \
		$(boundary_case)/SS_func.flat.txt $(LIMIT_BOUNDARY_TOLERANCE_PS); })

# Reference registers that the flat session can't find, where it must stop
# rather than count the port budgets from a register of its own
boundary_reference_case = $(CHECKS_BUILD)/cases/boundary_unknown_reference
check-boundary-reference-case:
	@mkdir -p $(boundary_reference_case)
	python3 $(CHECKS)/stitch_spef.py --block $(CHECK_SLICE_PARASITICS)/SS.spef --top $(CHECK_TOP_PARASITICS)/SS.spef \
		--instances $(SLICE_INSTANCES) --out $(CHECKS_BUILD)/parasitics/SS
	$(call expect_failure,boundary check,tests/cases/boundary_unknown_reference,FAIL: SDC .* reference register pin .* matches 0 pins,\
		{ $(top_flat_env) BOUNDARY_SESSION=flat BOUNDARY_SLACKS=$(boundary_reference_case)/flat.txt \
		BOUNDARY_REFERENCES=tests/cases/boundary_unknown_reference/references.txt FLAT_CORNER=SS FLAT_MODE=func \
		FLAT_SDC=flow/sdc/swz_top_func.sdc FLAT_PARASITICS=$(CHECKS_BUILD)/parasitics/SS \
		$(call flat_session,$(CHECKS)/boundary_slacks.tcl,$(boundary_reference_case)/flat.log); })
