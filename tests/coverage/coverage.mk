# Line and branch coverage of the RTL over the twelve bench runs, judged by signoff
.PHONY: coverage

coverage:
	$(SIGNOFF) run signoff/swz_top.toml --only coverage --out $(BUILD)/signoff/coverage
