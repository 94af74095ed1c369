# Gate-level simulations of the final netlists: scan shift through every
# chain, and a four-state reset after which no control output is unknown.
# Point the databases at other builds with GATES_SLICE_ODB and GATES_TOP_ODB.

GATES_BUILD ?= $(BUILD)/gates
GATES_SLICE_ODB ?= $(BUILD)/swz_slice/final.odb
GATES_TOP_ODB ?= $(BUILD)/swz_top/final.odb
GATES_SLICE_CHAINS ?= $(BUILD)/swz_slice/reports/8_scan_chains.txt
GATES_TOP_CHAINS ?= $(BUILD)/swz_top/reports/8_scan_chains.txt
GATES_RUN = THREADS=$(THREADS) bash tests/gates/simulate.sh
GATES_SIMULATE = GATES_SLICE_CHAINS=$(GATES_SLICE_CHAINS) GATES_TOP_CHAINS=$(GATES_TOP_CHAINS) $(GATES_RUN)
GATES_NETLIST = openroad -no_init -no_splash -threads $(THREADS) -exit tests/gates/netlist.tcl

.PHONY: gates gates-slice gates-top gates-cases
.PHONY: gates-shift-slice gates-shift-top gates-reset-slice gates-reset-top

gates: gates-slice gates-top gates-cases

# Verilator builds with THREADS jobs, so the simulations run one at a time
.NOTPARALLEL: gates gates-slice gates-top

gates-slice: gates-shift-slice gates-reset-slice

gates-top: gates-shift-top gates-reset-top

# Netlists are written again on every run, since the databases may be
# pointed elsewhere
$(GATES_BUILD)/swz_slice.v: FORCE
	mkdir -p $(GATES_BUILD)
	GATES_ODB=$(GATES_SLICE_ODB) GATES_NETLIST=$@ $(GATES_NETLIST)

$(GATES_BUILD)/swz_top.v: FORCE
	mkdir -p $(GATES_BUILD)
	GATES_ODB=$(GATES_TOP_ODB) GATES_NETLIST=$@ $(GATES_NETLIST)

gates-shift-slice: $(GATES_BUILD)/swz_slice.v
	$(GATES_SIMULATE) shift slice $(GATES_BUILD)/shift_slice $<

gates-shift-top: $(GATES_BUILD)/swz_slice.v $(GATES_BUILD)/swz_top.v
	$(GATES_SIMULATE) shift top $(GATES_BUILD)/shift_top $^

gates-reset-slice: $(GATES_BUILD)/swz_slice.v
	$(GATES_SIMULATE) reset slice $(GATES_BUILD)/reset_slice $<

gates-reset-top: $(GATES_BUILD)/swz_slice.v $(GATES_BUILD)/swz_top.v
	$(GATES_SIMULATE) reset top $(GATES_BUILD)/reset_top $^

# Bad inputs: a slice netlist with one chain broken, a stitch report with a
# wrong chain length, and a slice netlist with the reset taken from the flop
# behind out_valid. Each simulation must fail, and on that chain or output.
gates-cases: $(GATES_BUILD)/swz_slice.v
	GATES_ODB=$(GATES_SLICE_ODB) GATES_NETLIST=$(GATES_BUILD)/chain_broken.v \
		GATES_EDIT=tests/cases/gates_chain_broken/edit.tcl $(GATES_NETLIST)
	@if $(GATES_SIMULATE) shift slice $(GATES_BUILD)/case_chain_broken $(GATES_BUILD)/chain_broken.v \
		> $(GATES_BUILD)/case_chain_broken.log 2>&1; then \
		echo "scan shift simulation passed tests/cases/gates_chain_broken"; exit 1; \
	fi
	@grep -q '^chain 1: FAIL' $(GATES_BUILD)/case_chain_broken.log || \
		{ echo "scan shift simulation failed tests/cases/gates_chain_broken, but not on chain 1"; exit 1; }
	@echo "scan shift simulation rejected tests/cases/gates_chain_broken, as it must"
	sed -f tests/cases/gates_chain_length_wrong/report.sed $(GATES_SLICE_CHAINS) > $(GATES_BUILD)/chains_wrong.txt
	@if GATES_SLICE_CHAINS=$(GATES_BUILD)/chains_wrong.txt $(GATES_RUN) shift slice \
		$(GATES_BUILD)/case_chain_length_wrong $< > $(GATES_BUILD)/case_chain_length_wrong.log 2>&1; then \
		echo "scan shift simulation passed tests/cases/gates_chain_length_wrong"; exit 1; \
	fi
	@grep -q '^FAIL: chain 2 measured' $(GATES_BUILD)/case_chain_length_wrong.log || \
		{ echo "scan shift simulation failed tests/cases/gates_chain_length_wrong, but not on chain 2"; exit 1; }
	@echo "scan shift simulation rejected tests/cases/gates_chain_length_wrong, as it must"
	GATES_ODB=$(GATES_SLICE_ODB) GATES_NETLIST=$(GATES_BUILD)/reset_removed.v \
		GATES_EDIT=tests/cases/gates_reset_removed/edit.tcl $(GATES_NETLIST)
	@if $(GATES_SIMULATE) reset slice $(GATES_BUILD)/case_reset_removed $(GATES_BUILD)/reset_removed.v \
		> $(GATES_BUILD)/case_reset_removed.log 2>&1; then \
		echo "four-state simulation passed tests/cases/gates_reset_removed"; exit 1; \
	fi
	@grep -q '^out_valid: FAIL' $(GATES_BUILD)/case_reset_removed.log || \
		{ echo "four-state simulation failed tests/cases/gates_reset_removed, but not on out_valid"; exit 1; }
	@echo "four-state simulation rejected tests/cases/gates_reset_removed, as it must"

FORCE:
