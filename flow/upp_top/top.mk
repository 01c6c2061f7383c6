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
# The stages up to detailed routing read the partition's views named by
# TOP_IMPL_PART_VIEWS, and the ECO and everything after read PART_VIEWS.
TOP_ORFS_IMPL = $(TOP_ORFS) PART_VIEWS=$(TOP_IMPL_PART_VIEWS)
TOP_ORFS_ECO = $(TOP_ORFS) PART_VIEWS=$(PART_VIEWS)
TOP_RESULTS = $(TOP_OUT)/orfs/results/asap7/upp_top/base
TOP_LOGS = $(TOP_OUT)/orfs/logs/asap7/upp_top/base
TOP_SYNTH_V = $(TOP_OUT)/synth.v
TOP_PLACED_ODB = $(TOP_OUT)/placed.odb

# Stage stamps
# A stage runs again only when the hash of its inputs changes, and each stage's
# hash covers the one before, so a changed hook redoes its stage and every later
# one whatever the files' dates.
TOP_STAMPS = $(TOP_OUT)/stamps
# The partition's views, from its own build (part.mk)
PART_VIEWS ?= $(abspath build/upp_part)
# The partition's views that synthesis, the floorplan, placement, the clock tree and
# the global and detailed routes read. The present layout was built to its detailed
# route on the committed views of c014f28, whose pins and outline equal the present
# views'; its ECO and later stages read PART_VIEWS. The rule below writes those
# views from the repository's history. A partition with other pins or outline needs
# TOP_IMPL_PART_VIEWS = $(PART_VIEWS) and a new top layout.
TOP_IMPL_COMMIT = c014f28
TOP_IMPL_PART_VIEWS ?= $(abspath build/upp_part_views_$(TOP_IMPL_COMMIT))
$(abspath build/upp_part_views_$(TOP_IMPL_COMMIT))/%:
	mkdir -p $(@D)
	git show $(TOP_IMPL_COMMIT):views/upp_part/$* > $@.new && mv $@.new $@
TOP_HOOKS = $(abspath $(TOP_DIR))
TOP_RTL_FILES = $(foreach name,upp_pkg upp_clock_gate upp_reset_stage upp_bf_skid upp_cp_steer upp_eg_merge upp_top,$(abspath rtl/$(name).sv))
TOP_SYNTH_INPUTS = $(TOP_RTL_FILES) \
  $(abspath constraints/upp_top_flow.sdc flow/synth/synth.tcl) $(TOP_HOOKS)/config.mk $(TOP_HOOKS)/top.mk \
  $(TOP_IMPL_PART_VIEWS)/upp_part.lef $(TOP_IMPL_PART_VIEWS)/upp_part_slow.lib $(TOP_IMPL_PART_VIEWS)/upp_part_fast.lib
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.sha $(abspath flow/common/scan.tcl flow/common/netlist_edit.tcl) \
  $(addprefix $(TOP_HOOKS)/, floorplan.tcl geometry.tcl outline.tcl pins.tcl pdn.tcl post_pdn.tcl \
    tapcell.tcl regions.tcl scan_swap.tcl bump_pins.tcl)
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.sha \
  $(addprefix $(TOP_HOOKS)/, port_buffers.tcl post_global_place.tcl scan_stitch.tcl scan_enable_tree.tcl \
    pin_buffers.tcl release_regions.tcl check_channels.tcl) $(abspath flow/common/clock_gates.tcl)
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.sha \
  $(abspath flow/common/scan.tcl flow/common/clock_gates.tcl flow/common/port_budgets.tcl) \
  $(addprefix $(TOP_HOOKS)/, pre_cts.tcl post_cts.tcl)
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/cts.sha $(abspath flow/common/port_budgets.tcl flow/common/slack_report.tcl) \
  $(addprefix $(TOP_HOOKS)/, pre_global_route.tcl post_global_route.tcl)
TOP_ECO_INPUTS = $(TOP_STAMPS)/route.sha $(addprefix $(TOP_HOOKS)/, eco.mk eco.tcl eco_clock.tcl eco_ports.tcl \
    eco_global_route.tcl eco_feeds.tcl eco_extract.tcl net_names.tcl) \
  $(abspath flow/common/eco_route.tcl flow/common/eco_nets.tcl flow/common/netlist_edit.tcl flow/common/spef_nets.py \
    flow/common/clock_gates.tcl \
    flow/common/port_budgets.tcl flow/common/slack_report.tcl) \
  $(PART_VIEWS)/upp_part.lef $(PART_VIEWS)/upp_part_slow.lib $(PART_VIEWS)/upp_part_fast.lib
# The final stage starts from the ECO's database, or from the routed database with
# TOP_ECO = 0. The ECO's router reached 0 violations on v6 once it started from the
# guides (runs/upp_top_eco_2.rst).
TOP_ECO ?= 1
# The touch-up ECO repairs what the ECO left, on the ECO's routed database and its
# own extraction (flow/upp_top/eco_touchup.tcl, settings in touchup.mk).
include $(TOP_DIR)/touchup.mk
TOP_TOUCHUP_INPUTS = $(TOP_STAMPS)/eco.sha $(addprefix $(TOP_HOOKS)/, touchup.mk eco_touchup.tcl eco_touchup_route.tcl eco_extract.tcl \
    net_names.tcl eco_global_route.tcl port_skew.tcl eco_swap.tcl relink_part.tcl) \
  $(abspath flow/common/eco_route.tcl flow/common/eco_nets.tcl flow/common/clock_gates.tcl flow/common/port_budgets.tcl \
    flow/common/slack_report.tcl \
    flow/common/spef_nets.py)
TOP_FINAL_BASE = $(if $(filter 1,$(TOP_ECO)),$(if $(filter 1,$(TOP_TOUCHUP)),touchup,eco),route)
TOP_FINAL_INPUTS = $(TOP_STAMPS)/$(TOP_FINAL_BASE).sha $(addprefix $(TOP_HOOKS)/, pre_final_report.tcl post_final_report.tcl \
    net_names.tcl) \
  $(abspath flow/common/port_budgets.tcl flow/common/slack_report.tcl) $(wildcard $(PART_VIEWS)/upp_part.gds)

define top_hash
	@mkdir -p $(@D)
	@{ echo '$(TOP_IMPL_PART_VIEWS) $(PART_VIEWS) $(NUM_CORES)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "upp_top: $(basename $(@F)) inputs changed"; fi
endef

.PHONY: top-hash
# The partition's views come first; from its own build, part.mk makes them.
$(TOP_STAMPS)/synth.sha: top-hash $(TOP_IMPL_PART_VIEWS)/upp_part.lef $(TOP_IMPL_PART_VIEWS)/upp_part_slow.lib \
  $(TOP_IMPL_PART_VIEWS)/upp_part_fast.lib
	$(call top_hash,$(TOP_SYNTH_INPUTS))
$(TOP_STAMPS)/floorplan.sha: $(TOP_STAMPS)/synth.sha top-hash
	$(call top_hash,$(TOP_FLOORPLAN_INPUTS))
$(TOP_STAMPS)/place.sha: $(TOP_STAMPS)/floorplan.sha top-hash
	$(call top_hash,$(TOP_PLACE_INPUTS))
$(TOP_STAMPS)/cts.sha: $(TOP_STAMPS)/place.sha top-hash
	$(call top_hash,$(TOP_CTS_INPUTS))
$(TOP_STAMPS)/route.sha: $(TOP_STAMPS)/cts.sha top-hash
	$(call top_hash,$(TOP_ROUTE_INPUTS))
$(TOP_STAMPS)/eco.sha: $(TOP_STAMPS)/route.sha top-hash
	$(call top_hash,$(TOP_ECO_INPUTS))
$(TOP_STAMPS)/touchup.sha: $(TOP_STAMPS)/eco.sha top-hash
	$(call top_hash,$(TOP_TOUCHUP_INPUTS))
$(TOP_STAMPS)/final.sha: $(TOP_STAMPS)/$(TOP_FINAL_BASE).sha top-hash
	$(call top_hash,$(TOP_FINAL_INPUTS))

TOP_CTS_ODB = $(TOP_OUT)/cts.odb
TOP_GRT_ODB = $(TOP_OUT)/grt.odb
TOP_ROUTED_ODB = $(TOP_OUT)/routed.odb
TOP_ECO_ODB = $(TOP_OUT)/eco.odb
TOP_TOUCHUP_ODB = $(TOP_OUT)/touchup.odb
TOP_FINAL_ODB = $(TOP_OUT)/final.odb
TOP_FINAL_GDS = $(TOP_OUT)/final.gds

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-touchup top-final

$(TOP_SYNTH_V): $(TOP_STAMPS)/synth.sha
	$(TOP_ORFS_IMPL) clean_synth
	$(TOP_ORFS_IMPL) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUT)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_OUT)/synth.odb

$(TOP_OUT)/floorplan.odb: $(TOP_STAMPS)/floorplan.sha $(TOP_SYNTH_V)
	$(TOP_ORFS_IMPL) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_OUT)/floorplan.odb
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_OUT)/floorplan.sdc

$(TOP_PLACED_ODB): $(TOP_STAMPS)/place.sha $(TOP_OUT)/floorplan.odb
	$(TOP_ORFS_IMPL) do-place
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_OUT)/global.odb
	cp $(TOP_RESULTS)/3_place.odb $(TOP_OUT)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_OUT)/placed.sdc
	$(MAKE) --no-print-directory -f $(TOP_DIR)/top.mk top-check

# Clock tree, routing and the final stage with the partition GDS merged
$(TOP_CTS_ODB): $(TOP_STAMPS)/cts.sha $(TOP_PLACED_ODB)
	$(TOP_ORFS_IMPL) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_CTS_ODB)

# Global routing alone first, so that congestion and slack can be judged there
$(TOP_GRT_ODB): $(TOP_STAMPS)/route.sha $(TOP_CTS_ODB)
	$(TOP_ORFS_IMPL) do-grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_GRT_ODB)

$(TOP_ROUTED_ODB): $(TOP_GRT_ODB)
	$(TOP_ORFS_IMPL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ROUTED_ODB)

# ECO on the routed database against its extracted parasitics: the RTL's enable
# patch, clock re-feeds, then slew, setup and hold repair and repeaters on long
# output port nets. The
# changed nets are routed again globally, and detailed routing then starts from the
# guides and runs to the end of its schedule (TOP_ECO_ROUTE_FRESH in eco.mk).
# The partitions' clock feeds are balanced in the same stage (eco_feeds.tcl).
include $(TOP_DIR)/eco.mk
$(TOP_ECO_ODB): $(TOP_STAMPS)/eco.sha $(TOP_ROUTED_ODB)
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(abspath $(TOP_DIR)/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_EXTRACT_ODB=5_3_fillcell.odb ECO_EXTRACT_SPEF=5_4_eco.spef
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(abspath $(TOP_DIR)/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_ECO_ODB)

# Touch-up ECO on the ECO's routed database, timed on its extraction: hold buffers
# off the failing setup paths, then slew, setup and hold repair; only the nets that
# it changes are routed again.
# Each round starts from the one before and its extraction (TOP_TOUCHUP_ROUNDS).
# Threshold-voltage swaps of clock buffers then mend the last setup misses on the
# last round's extraction, with no routing (flow/upp_top/eco_swap.tcl), and the
# database is read back over PART_VIEWS's LEF (flow/upp_top/relink_part.tcl).
$(TOP_TOUCHUP_ODB): $(TOP_STAMPS)/touchup.sha $(TOP_ECO_ODB)
	cp $(TOP_ECO_ODB) $(TOP_RESULTS)/5_5_touchup_in.odb
	for round in $$(seq 1 $(TOP_TOUCHUP_ROUNDS)); do \
	  $(TOP_ORFS_ECO) run RUN_SCRIPT=$(abspath $(TOP_DIR)/eco_extract.tcl) RUN_LOG_NAME_STEM=5_5_touchup_extract_$$round \
	    ECO_EXTRACT_ODB=5_5_touchup_in.odb ECO_EXTRACT_SPEF=5_5_touchup.spef && \
	  $(TOP_ORFS_ECO) run RUN_SCRIPT=$(abspath $(TOP_DIR)/eco_touchup.tcl) RUN_LOG_NAME_STEM=5_5_touchup_$$round \
	    TOP_TOUCHUP_ROUND=$$round || exit 1; \
	  rm -f $(TOP_RESULTS)/5_5_touchup_stuck.txt; \
	  for attempt in 1 2 3 4; do \
	    $(TOP_ORFS_ECO) run RUN_SCRIPT=$(abspath $(TOP_DIR)/eco_touchup_route.tcl) \
	      RUN_LOG_NAME_STEM=5_5_touchup_route_$${round}_$$attempt TOP_TOUCHUP_ROUND=$$round && break; \
	    if [ $$attempt = 4 ] || ! [ -s $(TOP_RESULTS)/5_5_touchup_stuck.txt ]; then exit 1; fi; \
	  done; \
	  cp $(TOP_RESULTS)/5_5_touchup.odb $(TOP_RESULTS)/5_5_touchup_in.odb || exit 1; \
	done
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(abspath $(TOP_DIR)/eco_extract.tcl) RUN_LOG_NAME_STEM=5_5_swap_extract \
	  ECO_EXTRACT_ODB=5_5_touchup.odb ECO_EXTRACT_SPEF=5_5_swap.spef
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(abspath $(TOP_DIR)/eco_swap.tcl) RUN_LOG_NAME_STEM=5_5_swap
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(abspath $(TOP_DIR)/relink_part.tcl) RUN_LOG_NAME_STEM=5_6_relink_def \
	  RELINK_PHASE=def RELINK_ODB=5_5_swap.odb RELINK_DEF=5_6_relink.def
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(abspath $(TOP_DIR)/relink_part.tcl) RUN_LOG_NAME_STEM=5_6_relink \
	  RELINK_PHASE=db RELINK_DEF=5_6_relink.def RELINK_OUT=5_6_relink.odb
	cp $(TOP_RESULTS)/5_6_relink.odb $@

define top_final_copies
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL_ODB)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL_GDS)
	cp $(TOP_RESULTS)/6_final.v $(TOP_OUT)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_OUT)/final.spef
endef
ifeq ($(TOP_ECO),1)
TOP_FINAL_START = $(if $(filter 1,$(TOP_TOUCHUP)),$(TOP_TOUCHUP_ODB),$(TOP_ECO_ODB))
$(TOP_FINAL_GDS): $(TOP_STAMPS)/final.sha $(TOP_FINAL_START)
	$(TOP_ORFS_ECO) do-6_1_fill do-6_1_fill.sdc
	cp $(TOP_FINAL_START) $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ORFS_ECO) do-6_final.sdc do-6_report elapsed
	$(TOP_ORFS_ECO) do-gds
	$(top_final_copies)
else
$(TOP_FINAL_GDS): $(TOP_STAMPS)/final.sha $(TOP_ROUTED_ODB)
	$(TOP_ORFS_ECO) do-finish
	$(TOP_ORFS_ECO) do-gds
	$(top_final_copies)
endif

# Hand-off views of the top, each timing view in an openroad session of its own;
# the partitions inside are read from their views of the same corner
TOP_VIEW_CORNERS = slow typical fast
TOP_RC_CORNERS = SS TT FF
TOP_VIEWS = $(addprefix $(TOP_OUT)/upp_top, .lef .gds .v _func.sdc _shift.sdc) \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_OUT)/upp_top_$(corner).lib) \
  $(foreach corner,$(TOP_RC_CORNERS),$(TOP_OUT)/upp_top_$(corner).spef)
TOP_VIEW_LIBS_slow    = WC_NLDM_LIB_FILES
TOP_VIEW_LIBS_typical = TC_NLDM_LIB_FILES
TOP_VIEW_LIBS_fast    = BC_NLDM_LIB_FILES
TOP_VARS_SH = $(TOP_OUT)/orfs/objects/asap7/upp_top/base/vars.sh

$(TOP_VARS_SH):
	$(TOP_ORFS_ECO) vars

$(TOP_OUT)/upp_top.lef: $(TOP_FINAL_GDS) $(TOP_VARS_SH) flow/common/abstract_lef.tcl
	. $(TOP_VARS_SH) && VIEW_ODB=$(TOP_FINAL_ODB) VIEW_OUT=$@ \
	  timeout 900 openroad -no_init -exit flow/common/abstract_lef.tcl > $(TOP_LOGS)/7_abstract_lef.log 2>&1

$(TOP_OUT)/upp_top_%.lib: $(TOP_FINAL_GDS) $(TOP_VARS_SH) flow/common/timing_view.tcl constraints/upp_top_views.sdc \
  $(PART_VIEWS)/upp_part_%.lib
	. $(TOP_VARS_SH) && VIEW_CELL=upp_top VIEW_CORNER=$* \
	  VIEW_LIBS="$${$(TOP_VIEW_LIBS_$*)} $(PART_VIEWS)/upp_part_$*.lib" \
	  VIEW_ODB=$(TOP_FINAL_ODB) VIEW_SPEF=$(TOP_OUT)/final.spef \
	  VIEW_SDC=constraints/upp_top_views.sdc VIEW_OUT=$@ \
	  timeout 1800 openroad -no_init -exit flow/common/timing_view.tcl > $(TOP_LOGS)/7_view_$*.log 2>&1

$(TOP_OUT)/upp_top.gds: $(TOP_FINAL_GDS)
	cp $< $@
$(TOP_OUT)/upp_top.v: $(TOP_FINAL_GDS)
	cp $(TOP_OUT)/final.v $@

# One RC model in the platform's rules, so one extraction for every corner
$(TOP_OUT)/upp_top_%.spef: $(TOP_FINAL_GDS)
	cp $(TOP_OUT)/final.spef $@

# Each mode's SDC with the register that its port budgets count from named, chosen
# on the final layout at every view corner together, with the partition's view of
# each corner
$(TOP_OUT)/upp_top_%.sdc: constraints/upp_top_%.sdc flow/common/handoff_sdc.tcl $(TOP_FINAL_GDS) $(TOP_VARS_SH) \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(PART_VIEWS)/upp_part_$(corner).lib)
	. $(TOP_VARS_SH) && VIEW_CORNERS="$(TOP_VIEW_CORNERS)" \
	  $(foreach corner,$(TOP_VIEW_CORNERS),VIEW_LIBS_$(corner)="$${$(TOP_VIEW_LIBS_$(corner))} $(PART_VIEWS)/upp_part_$(corner).lib") \
	  VIEW_ODB=$(TOP_FINAL_ODB) VIEW_SPEF=$(TOP_OUT)/final.spef VIEW_SDC=$< VIEW_OUT=$@ \
	  timeout 1800 openroad -no_init -exit flow/common/handoff_sdc.tcl > $(TOP_LOGS)/7_sdc_$*.log 2>&1; \
	  status=$$?; grep '^handoff_sdc:' $(TOP_LOGS)/7_sdc_$*.log; exit $$status

.PHONY: top-views
top-views: $(TOP_VIEWS)

# Layout picture of the final GDS for the README and the run records: signal
# layers M2 to M7, without the M8 and M9 supply straps, and each partition outlined
# and named
runs/upp_top_layout.png: $(TOP_FINAL_GDS) $(TOP_RESULTS)/6_final.def flow/common/layout_image.py
	timeout 900 klayout -zz -rd gds=$(TOP_FINAL_GDS) \
	  -rd def_file=$(TOP_RESULTS)/6_final.def -rd lef=$(PART_VIEWS)/upp_part.lef \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=$@ -rd size=1150x305 \
	  -rd layers=20,30,40,50,60,70 -r flow/common/layout_image.py

.PHONY: top-image
top-image: runs/upp_top_layout.png

top-synth: $(TOP_SYNTH_V)
top-floorplan: $(TOP_OUT)/floorplan.odb
top-place: $(TOP_PLACED_ODB)
top-cts: $(TOP_CTS_ODB)
top-grt: $(TOP_GRT_ODB)
top-route: $(TOP_ROUTED_ODB)
top-eco: $(TOP_ECO_ODB)
top-touchup: $(TOP_TOUCHUP_ODB)
top-final: $(TOP_FINAL_GDS)

# Unconstrained endpoints, unmatched constraints, illegal macros and open supplies on the
# placed top, in the flow's SDC and in each sign-off mode
TOP_CHECK_SDC = constraints/upp_top_flow.sdc constraints/upp_top_func.sdc constraints/upp_top_shift.sdc
.PHONY: top-check
top-check:
	$(TOP_ORFS_IMPL) vars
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
