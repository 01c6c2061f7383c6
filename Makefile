# Butterbur-UPP build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
PYTHON ?= python3
BUILD := build

export TMPDIR := /tmp

include flow/upp_part/part.mk
include flow/upp_top/top.mk
include flow/common/check_layout.mk
include flow/common/flat_timing.mk
include flow/common/scan_enable_timing.mk

.PHONY: all handoff check check-model check-cases bench-part bench-top early model signoff clean \
  mutant-proofs

all: handoff

# hand-off views of every level
handoff: part-views top-views

# Text views for chip integration, committed under views/ as exact copies of the
# built ones (views/README.rst names their generators)
VIEWS_PART_FILES = upp_part.lef upp_part_slow.lib upp_part_typical.lib upp_part_fast.lib \
  upp_part_func.sdc upp_part_shift.sdc
VIEWS_TOP_FILES = $(subst upp_part,upp_top,$(VIEWS_PART_FILES))
VIEWS_DIR ?= views

.PHONY: views views-part views-top
views: views-part views-top

views-part: $(addprefix $(UPP_PART_WORK)/,$(VIEWS_PART_FILES)) $(BUILD)/power/part/power.txt
	mkdir -p $(VIEWS_DIR)/upp_part
	cp $^ $(VIEWS_DIR)/upp_part/

views-top: $(addprefix $(TOP_OUT)/,$(VIEWS_TOP_FILES)) $(BUILD)/power/top/power.txt
	mkdir -p $(VIEWS_DIR)/upp_top
	cp $^ $(VIEWS_DIR)/upp_top/

# The power runs take an hour, so they stay a step of their own.
$(BUILD)/power/%/power.txt:
	@echo "views: no power report of the $* level, run 'make power-report-$*' first"; exit 1

# Both levels from the checkout to GDS, each level's full sign-off run, and the
# project's own checks of the targets that sign-off does not measure. Every step
# runs (make -k), and the target fails if any of them fails. Each level's sign-off
# builds that level first, the partition before the top, so that the partition is
# signed off whatever happens to the top's build.
# Sign-off compares the committed power reports with the built ones, so each
# level's run comes after its power report.
SIGNOFF_STEPS = signoff-part signoff-top xcheck layout-check flat-timing scan-enable-timing scan-sim
signoff:
	$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS)

.PHONY: signoff-part signoff-top
signoff-part: part-views power-report-part
	signoff run signoff/upp_part.toml -j $(THREADS) --out $(BUILD)/signoff/upp_part

signoff-top: top-views part-views power-report-top
	signoff run signoff/upp_top.toml -j $(THREADS) --out $(BUILD)/signoff/upp_top

# checks that CI runs on every landing
check: check-model check-cases xcheck bench-part bench-top part-place floorplan-check scan-clock-check early \
  flow-tests

check-model:
	$(PYTHON) -m pytest -q model

check-cases:
	$(PYTHON) tests/gen_cases.py --check

# OpenROAD checks of the flow's own procedures on small netlists (tests/flow).
# kept_cells with KEPT_CELLS=gates must stop in hold repair, which shows that the
# run with KEPT_CELLS=buffers can fail. padded_cells checks that a cell named with
# an escaped bracket gets its placement padding.
.PHONY: flow-tests
flow-tests:
	mkdir -p $(BUILD)/flow-tests
	for kept in buffers gates; do \
	  FLOW_HOME=$(FLOW_HOME) KEPT_CELLS=$$kept timeout 300 openroad -no_init -exit tests/flow/kept_cells.tcl \
	    > $(BUILD)/flow-tests/kept_cells_$$kept.log 2>&1 || { cat $(BUILD)/flow-tests/kept_cells_$$kept.log; exit 1; }; \
	  grep -h "^ok:\|^FAIL:\|^kept_cells" $(BUILD)/flow-tests/kept_cells_$$kept.log; \
	done
	FLOW_HOME=$(FLOW_HOME) timeout 300 openroad -no_init -exit tests/flow/padded_cells.tcl \
	  > $(BUILD)/flow-tests/padded_cells.log 2>&1 || { cat $(BUILD)/flow-tests/padded_cells.log; exit 1; }
	grep -h "^ok:\|^FAIL:\|^padded_cells" $(BUILD)/flow-tests/padded_cells.log

bench-part:
	signoff run signoff/upp_part.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-ci/upp_part

bench-top:
	signoff run signoff/upp_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-ci/upp_top

# the equivalence proof of a surviving mutant and its two negative checks,
# outside CI (about a minute)
mutant-proofs:
	tests/proofs/run.sh

early: part-place part-placed-views
	signoff run signoff/upp_part.toml --early $(PART_PLACED_ODB) -j $(THREADS) --out $(BUILD)/signoff-ci/upp_part.early
	$(MAKE) top-synth TOP_IMPL_PART_VIEWS=$(abspath $(PART_PLACED_VIEWS))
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

# Scan shift simulation through every chain of each level's netlist, from the
# furthest stage's database that each level has; the top's blocks are the
# partition's netlist
furthest_odb = $(firstword $(wildcard $(1)))
SCAN_THREADS ?= 4
SCAN_PART_ODB ?= $(call furthest_odb,$(PART_FINAL_ODB) $(PART_ROUTED_ODB) $(PART_GRT_ODB) $(PART_CTS_ODB) $(PART_PLACED_ODB))
SCAN_TOP_ODB ?= $(call furthest_odb,$(TOP_FINAL_ODB) $(TOP_ROUTED_ODB) $(TOP_GRT_ODB) $(TOP_CTS_ODB) $(TOP_PLACED_ODB))

.PHONY: scan-sim scan-sim-part scan-sim-top
scan-sim: scan-sim-part scan-sim-top

scan-sim-part:
	. $(UPP_PART_WORK)/flow_vars.sh && timeout 900 $(PYTHON) tests/scan/scan_shift.py --level part \
	  --odb "$(SCAN_PART_ODB)" --out $(BUILD)/scan/part --threads $(SCAN_THREADS)

scan-sim-top:
	. $(UPP_PART_WORK)/flow_vars.sh && timeout 1800 $(PYTHON) tests/scan/scan_shift.py --level top \
	  --odb "$(SCAN_TOP_ODB)" --part-odb "$(SCAN_PART_ODB)" --out $(BUILD)/scan/top \
	  --threads $(SCAN_THREADS)

# Power at the burst, peak, idle and quarter-load workloads at SS, from each level's
# furthest database, with the final SPEF once there is one
POWER_THREADS ?= 4
POWER_PART_ODB ?= $(SCAN_PART_ODB)
POWER_PART_SPEF ?= $(if $(filter $(PART_FINAL_ODB),$(POWER_PART_ODB)),$(UPP_PART_RESULTS)/6_final.spef)
POWER_TOP_ODB ?= $(SCAN_TOP_ODB)
POWER_TOP_SPEF ?= $(if $(filter $(TOP_FINAL_ODB),$(POWER_TOP_ODB)),$(TOP_RESULTS)/6_final.spef)

.PHONY: power-report power-report-part power-report-top
power-report: power-report-part power-report-top

power-report-part:
	. $(UPP_PART_WORK)/flow_vars.sh && timeout 7200 $(PYTHON) scripts/power/power_report.py --level part \
	  --odb "$(POWER_PART_ODB)" $(if $(POWER_PART_SPEF),--spef $(POWER_PART_SPEF)) \
	  --out $(BUILD)/power/part --threads $(POWER_THREADS)

power-report-top:
	. $(UPP_PART_WORK)/flow_vars.sh && timeout 14400 $(PYTHON) scripts/power/power_report.py --level top \
	  --odb "$(POWER_TOP_ODB)" $(if $(POWER_TOP_SPEF),--spef $(POWER_TOP_SPEF)) \
	  --part-odb "$(POWER_PART_ODB)" $(if $(POWER_PART_SPEF),--part-spef $(POWER_PART_SPEF)) \
	  --out $(BUILD)/power/top --threads $(POWER_THREADS)
