# Manufacturability rules check and its bad cases

RULES_CHECK = openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOW)/scripts/check_rules.tcl
RULES_GOOD_DB ?= $(SLICE_BUILD)/final.odb
RULES_CASES_DIR ?= $(SLICE_BUILD)/rules_cases

.PHONY: slice-rules top-rules check-rules check-rules-cases

slice-rules: slice-route
	mkdir -p $(SLICE_BUILD)/reports
	set -o pipefail; DESIGN=swz_slice FLOW_DIR=$(FLOW) CHECK_DB=$(SLICE_BUILD)/final.odb $(RULES_CHECK) \
		| tee $(SLICE_BUILD)/reports/rules_check.txt

# The top is not rebuilt here, so this checks whatever final.odb holds
top-rules:
	mkdir -p $(TOP_BUILD)/reports
	set -o pipefail; DESIGN=swz_top FLOW_DIR=$(FLOW) CHECK_DB=$(TOP_BUILD)/final.odb $(RULES_CHECK) \
		| tee $(TOP_BUILD)/reports/rules_check.txt

# Any database: make check-rules RULES_DESIGN=swz_slice RULES_DB=path/final.odb
check-rules:
	DESIGN=$(RULES_DESIGN) FLOW_DIR=$(FLOW) CHECK_DB=$(RULES_DB) $(RULES_CHECK)

# Bad rules cases, and the trunk layers stage on trunk nets routed below their
# layers. The router's result depends on its thread count, and the trunk
# case's outcome before the mend was seen at four threads (run r35), so it
# runs at four.
check-rules-cases:
	DESIGN=swz_slice FLOW_DIR=$(FLOW) THREADS=$(THREADS) \
		bash tests/cases/rules_routed_bad/run.sh $(RULES_GOOD_DB) $(RULES_CASES_DIR)
	DESIGN=swz_slice FLOW_DIR=$(FLOW) THREADS=4 \
		bash tests/cases/trunk_layers_low/run.sh $(RULES_GOOD_DB) $(RULES_CASES_DIR)
