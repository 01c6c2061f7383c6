# Butterbur-UPP build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
PYTHON ?= python3
BUILD := build

export TMPDIR := /tmp

include flow/upp_part/part.mk
include flow/upp_top/top.mk

.PHONY: all handoff check check-model check-cases bench-part bench-top early model signoff clean

all: handoff

# hand-off views of every level
handoff: part-views

# checks that CI runs on every landing
check: check-model check-cases xcheck bench-part bench-top part-place floorplan-check scan-clock-check early

check-model:
	$(PYTHON) -m pytest -q model

check-cases:
	$(PYTHON) tests/gen_cases.py --check

bench-part:
	signoff run signoff/upp_part.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff-ci/upp_part

bench-top:
	signoff run signoff/upp_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff-ci/upp_top

early: part-place part-placed-views
	signoff run signoff/upp_part.toml --early $(PART_PLACED_ODB) -j $(THREADS) --out $(BUILD)/signoff-ci/upp_part.early
	$(MAKE) top-synth PART_VIEWS=$(abspath $(PART_PLACED_VIEWS))
	signoff run signoff/upp_top.toml --early $(TOP_SYNTH_V) -D part_views=$(PART_PLACED_VIEWS) -j $(THREADS) --out $(BUILD)/signoff-ci/upp_top.early

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(BUILD)/upp_part $(BUILD)/upp_top $(BUILD)/signoff-ci

# Partition views from its placed database, so that CI can synthesize the top and hold
# its constraints to the specification without a routed partition
PART_PLACED_VIEWS = $(BUILD)/upp_part/placed_views
PART_PLACED_VIEW_FILES = $(PART_PLACED_VIEWS)/upp_part.lef \
  $(foreach corner,slow typical fast,$(PART_PLACED_VIEWS)/upp_part_$(corner).lib)
PART_PLACED_VIEW_LIBS_slow = WC_NLDM_LIB_FILES
PART_PLACED_VIEW_LIBS_typical = TC_NLDM_LIB_FILES
PART_PLACED_VIEW_LIBS_fast = BC_NLDM_LIB_FILES

$(PART_PLACED_VIEWS)/upp_part.lef: $(PART_PLACED_ODB) $(UPP_PART_WORK)/flow_vars.sh
	mkdir -p $(@D)
	. $(UPP_PART_WORK)/flow_vars.sh && VIEW_KIND=lef VIEW_LIBS="$${WC_NLDM_LIB_FILES} $${ADDITIONAL_LIBS}" \
	  VIEW_ODB=$(PART_PLACED_ODB) VIEW_SDC=constraints/upp_part_views.sdc VIEW_OUT=$@ \
	  timeout 900 openroad -no_init -exit flow/upp_part/placed_view.tcl > $@.log 2>&1

$(PART_PLACED_VIEWS)/upp_part_%.lib: $(PART_PLACED_ODB) $(UPP_PART_WORK)/flow_vars.sh
	mkdir -p $(@D)
	. $(UPP_PART_WORK)/flow_vars.sh && VIEW_KIND=lib VIEW_CORNER=$* \
	  VIEW_LIBS="$${$(PART_PLACED_VIEW_LIBS_$*)} $${ADDITIONAL_LIBS}" \
	  VIEW_ODB=$(PART_PLACED_ODB) VIEW_SDC=constraints/upp_part_views.sdc VIEW_OUT=$@ \
	  timeout 900 openroad -no_init -exit flow/upp_part/placed_view.tcl > $@.log 2>&1

.PHONY: part-placed-views
part-placed-views: $(PART_PLACED_VIEW_FILES)

# Every scan flop of the placed partition sees a timed scan_clk edge in sign-off's
# shift mode
.PHONY: scan-clock-check
scan-clock-check: $(PART_PLACED_ODB) $(UPP_PART_WORK)/flow_vars.sh
	. $(UPP_PART_WORK)/flow_vars.sh && CHECK_ODB=$(PART_PLACED_ODB) CHECK_SDC=constraints/upp_part_shift.sdc \
	  CHECK_CLOCK=scan_clk timeout 900 openroad -no_init -exit flow/common/check_scan_clocks.tcl \
	  > $(UPP_PART_WORK)/check_scan_clocks.log 2>&1; status=$$?; \
	  grep '^check_scan_clocks:' $(UPP_PART_WORK)/check_scan_clocks.log; exit $$status

# Four-state simulation: no control output of the top is unknown after reset
.PHONY: xcheck
xcheck:
	bash tests/fourstate/run.sh $(BUILD)/fourstate
