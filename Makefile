# Butterbur-UPP build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
PYTHON ?= python3
BUILD := build

export TMPDIR := /tmp

include flow/upp_part/part.mk
include flow/upp_top/top.mk

.PHONY: all check check-model check-cases bench-part bench-top early model signoff clean

all: handoff

# checks that CI runs on every landing
check: check-model check-cases bench-part bench-top part-place floorplan-check early

check-model:
	$(PYTHON) -m pytest -q model

check-cases:
	$(PYTHON) tests/gen_cases.py --check

bench-part:
	signoff run signoff/upp_part.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff-ci/upp_part

bench-top:
	signoff run signoff/upp_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff-ci/upp_top

early: part-place top-synth
	signoff run signoff/upp_part.toml --early $(PART_PLACED_ODB) -j $(THREADS) --out $(BUILD)/signoff-ci/upp_part.early
	signoff run signoff/upp_top.toml --early $(TOP_SYNTH_V) -j $(THREADS) --out $(BUILD)/signoff-ci/upp_top.early

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(BUILD)/upp_part $(BUILD)/upp_top $(BUILD)/signoff-ci
