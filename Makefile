# Melilla-SWZ build and checks

SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD := build
SIGNOFF ?= signoff
THREADS ?= 4

.PHONY: all test ci sim model signoff signoff-function signoff-early clean

all: test

-include flow/flow.mk
-include flow/check_rules.mk
-include flow/handoff.mk
-include tests/formal/formal.mk
-include model/murphi/model.mk
-include tb/sim.mk
-include tests/gates/gates.mk
-include scripts/checks/checks.mk
-include tests/coverage/coverage.mk

# CI checks
test ci:
	bash scripts/ci_checks.sh

# Full rebuild and sign-off
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh

# Functional sign-off checks only
signoff-function:
	$(SIGNOFF) run signoff/swz_top.toml --only lock,design,bench --out $(BUILD)/signoff/function

clean:
	rm -rf $(BUILD)/*
