# upp_top through global and detailed placement; databases land in build/upp_top/
TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_OUT ?= build/upp_top
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so the extra DFFHQx4 (which has no scan twin)
# must come from the command line.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_DIR)/config.mk) \
  WORK_HOME=$(abspath $(TOP_OUT))/orfs \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
TOP_RESULTS = $(TOP_OUT)/orfs/results/asap7/upp_top/base
TOP_LOGS = $(TOP_OUT)/orfs/logs/asap7/upp_top/base
TOP_SYNTH_V = $(TOP_OUT)/synth.v
TOP_PLACED_ODB = $(TOP_OUT)/placed.odb

.PHONY: top-synth top-floorplan top-place

top-synth:
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUT)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_OUT)/synth.odb

top-floorplan: top-synth
	$(TOP_ORFS) floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_OUT)/floorplan.odb
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_OUT)/floorplan.sdc

top-place: top-floorplan
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_OUT)/global.odb
	cp $(TOP_RESULTS)/3_place.odb $(TOP_OUT)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_OUT)/placed.sdc
	$(MAKE) --no-print-directory -f $(TOP_DIR)/top.mk top-check

# Clock tree, routing and the final stage with the partition GDS merged
TOP_CTS_ODB = $(TOP_OUT)/cts.odb
TOP_GRT_ODB = $(TOP_OUT)/grt.odb
TOP_ROUTED_ODB = $(TOP_OUT)/routed.odb
TOP_FINAL_ODB = $(TOP_OUT)/final.odb
TOP_FINAL_GDS = $(TOP_OUT)/final.gds
.PHONY: top-cts top-grt top-route top-final

top-cts:
	$(TOP_ORFS) cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_CTS_ODB)

top-grt: top-cts
	$(TOP_ORFS) grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_GRT_ODB)

top-route: top-grt
	$(TOP_ORFS) route
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ROUTED_ODB)

top-final: top-route
	$(TOP_ORFS) finish
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL_ODB)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL_GDS)
	cp $(TOP_RESULTS)/6_final.v $(TOP_OUT)/final.v

# Unconstrained endpoints, unmatched constraints, illegal macros and open supplies on the
# placed top, in the flow's SDC and in each sign-off mode
TOP_CHECK_SDC = constraints/upp_top_flow.sdc constraints/upp_top_func.sdc constraints/upp_top_shift.sdc
.PHONY: top-check
top-check:
	$(TOP_ORFS) vars
	. $(TOP_OUT)/orfs/objects/asap7/upp_top/base/vars.sh && pids= && \
	for sdc in $(TOP_CHECK_SDC); do \
	  CHECK_ODB=$(TOP_OUT)/placed.odb CHECK_LOGS=$(TOP_LOGS) CHECK_SDC=$$sdc \
	    timeout 900 openroad -no_init -exit flow/common/check_place.tcl \
	    > $(TOP_OUT)/check_place_$$(basename $$sdc .sdc).log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h '^check_place:' $(TOP_OUT)/check_place_*.log; exit $$failed

# Constraints and taps on the placed top, as CI runs them ('signoff help early')
.PHONY: top-early
top-early:
	signoff run signoff/upp_top.toml --early $(TOP_OUT)/placed.odb $(TOP_EARLY_ARGS)

# The bump array as signoff's [power] sources, from the floorplan (a committed, generated file)
TOP_VARS = $(shell sed -n 's/^export \(TOP_[A-Z0-9_]*\) = \([^ ]*\)$$/\1=\2/p' $(TOP_DIR)/config.mk)
.PHONY: top-bumps
top-bumps: $(TOP_OUT)/floorplan.odb
	env $(TOP_VARS) TOP_FLOORPLAN_DB=$(TOP_OUT)/floorplan.odb TOP_BUMPS_TOML=signoff/upp_top_bumps.toml \
	  openroad -no_init -exit $(TOP_DIR)/bump_sources.tcl
