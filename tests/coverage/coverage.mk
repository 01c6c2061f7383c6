# Line and branch coverage of the RTL at both levels
COVERAGE_THREADS ?= 4
COVERAGE_JOBS ?= 4
COVERAGE_BAR ?= 90
COVERAGE_OUT ?= build/coverage

.PHONY: coverage
coverage:
	timeout 1800 $(or $(PYTHON),python3) tests/coverage/run.py --out $(COVERAGE_OUT) \
	  --threads $(COVERAGE_THREADS) --jobs $(COVERAGE_JOBS) --bar $(COVERAGE_BAR)
