# Manufacturability rules check and its bad cases

RULES_CHECK = openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOW)/scripts/check_rules.tcl
RULES_GOOD_DB ?= $(SLICE_BUILD)/final.odb
RULES_CASES_DIR ?= $(SLICE_BUILD)/rules_cases

.PHONY: slice-rules top-rules check-rules check-rules-cases
.PHONY: slice-feature-length top-feature-length feature-length-case top-grid-feature-length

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

# Feature length of M8 and M9 over each level's whole GDS. The sign-off
# command's deck runs on sampled windows and left the top's steps of a few
# nanometres at strap ends unreported, so this measures every edge.
FEATURE_LENGTH = klayout -zz -r $(FLOW)/scripts/check_feature_length.py

slice-feature-length: slice-gds
	mkdir -p $(SLICE_BUILD)/reports
	$(FEATURE_LENGTH) -rd gds=$(SLICE_BUILD)/final.gds -rd report=$(SLICE_BUILD)/reports/feature_length.txt

# The top is not rebuilt here, so this checks whatever final.gds holds
top-feature-length:
	mkdir -p $(TOP_BUILD)/reports
	$(FEATURE_LENGTH) -rd gds=$(TOP_BUILD)/final.gds -rd required="M8 M9" \
		-rd report=$(TOP_BUILD)/reports/feature_length.txt

# A strap end with a via's metal standing past it, which the check must reject
feature-length-case:
	bash tests/cases/feature_length_short/run.sh $(BUILD)/cases/feature_length_short

# The top's grid alone, on whatever slice views the build holds (CI's are the
# early ones, whose outline and pins are the final ones'), so that CI measures
# the grid stage's M8 and M9 without a routed top
top-grid-feature-length:
	SLICE_DIR=$(SLICE_BUILD) SYNTH_NETLIST=$(TOP_BUILD)/1_synth.v THREADS=$(THREADS) \
		bash $(FLOW)/scripts/top_grid_length.sh $(BUILD)/swz_top_grid
