# upp_part flow targets, included by the project's Makefile
#
# Each stage's database stays under $(UPP_PART_WORK). A stage runs again only when
# the hash of its inputs changes, and the hash of each stage covers the one before.

UPP_PART_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
UPP_PART_ROOT  := $(abspath $(UPP_PART_DIR)/../..)
UPP_PART_WORK  ?= $(UPP_PART_ROOT)/build/upp_part
UPP_PART_RTL   ?=
UPP_PART_CORES ?= 8
UPP_PART_OPENROAD ?= openroad
include $(UPP_PART_DIR)/rtl.mk

UPP_PART_RESULTS = $(UPP_PART_WORK)/results/asap7/upp_part/base
UPP_PART_LOGS    = $(UPP_PART_WORK)/logs/asap7/upp_part/base
UPP_PART_REPORTS = $(UPP_PART_WORK)/reports/asap7/upp_part/base
UPP_PART_STAMPS  = $(UPP_PART_WORK)/stamps
PART_SYNTH_V     = $(UPP_PART_RESULTS)/1_2_yosys.v
PART_PLACED_ODB  = $(UPP_PART_RESULTS)/3_place.odb
UPP_PART_CHECK_SDC = constraints/upp_part_flow.sdc constraints/upp_part_func.sdc \
  constraints/upp_part_shift.sdc

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it goes on
# the command line.
UPP_PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

UPP_PART_ORFS_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(UPP_PART_ROOT)/flow/upp_part/config.mk \
  WORK_HOME=$(UPP_PART_WORK) NUM_CORES=$(UPP_PART_CORES) \
  DONT_USE_CELLS='$(UPP_PART_DONT_USE)' \
  $(if $(UPP_PART_RTL),UPP_PART_RTL='$(abspath $(UPP_PART_RTL))')
UPP_PART_ORFS = cd $(UPP_PART_ROOT) && $(MAKE) $(UPP_PART_ORFS_ARGS)

# Stage inputs
UPP_PART_SYNTH_INPUTS = \
  $(if $(UPP_PART_RTL),$(abspath $(UPP_PART_RTL)),$(addprefix $(UPP_PART_ROOT)/,$(UPP_PART_SOURCES))) \
  $(addprefix $(UPP_PART_ROOT)/, constraints/upp_part_flow.sdc flow/synth/synth.tcl \
    flow/upp_part/config.mk flow/upp_part/rtl.mk flow/upp_part/synth.mk)
UPP_PART_FLOORPLAN_INPUTS = $(UPP_PART_STAMPS)/synth.sha \
  $(addprefix $(UPP_PART_ROOT)/flow/, common/edge_pins.tcl common/scan.tcl common/netlist_edit.tcl \
    upp_part/floorplan.mk upp_part/pins.tcl upp_part/post_floorplan.tcl upp_part/macros.tcl \
    upp_part/pdn.tcl)
UPP_PART_PLACE_INPUTS = $(UPP_PART_STAMPS)/floorplan.sha \
  $(addprefix $(UPP_PART_ROOT)/flow/, common/scan.tcl common/netlist_edit.tcl \
    upp_part/place.mk upp_part/post_global_place.tcl upp_part/post_detail_place.tcl)

# Writes the hash of a stage's inputs, touching the file only when it changes.
define upp_part_hash
	@mkdir -p $(@D)
	@{ echo '$(UPP_PART_ORFS_ARGS)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "upp_part: $(basename $(@F)) inputs changed"; fi
endef

.PHONY: part-synth part-floorplan part-place part-check part-paths floorplan-check upp_part-hash

$(UPP_PART_STAMPS)/synth.sha: upp_part-hash
	$(call upp_part_hash,$(UPP_PART_SYNTH_INPUTS))
$(UPP_PART_STAMPS)/floorplan.sha: $(UPP_PART_STAMPS)/synth.sha upp_part-hash
	$(call upp_part_hash,$(UPP_PART_FLOORPLAN_INPUTS))
$(UPP_PART_STAMPS)/place.sha: $(UPP_PART_STAMPS)/floorplan.sha upp_part-hash
	$(call upp_part_hash,$(UPP_PART_PLACE_INPUTS))

$(UPP_PART_RESULTS)/1_synth.odb: $(UPP_PART_STAMPS)/synth.sha
	$(UPP_PART_ORFS) clean_synth
	$(UPP_PART_ORFS) synth

$(UPP_PART_RESULTS)/2_floorplan.odb: $(UPP_PART_STAMPS)/floorplan.sha $(UPP_PART_RESULTS)/1_synth.odb
	$(UPP_PART_ORFS) do-floorplan

$(UPP_PART_RESULTS)/3_place.odb: $(UPP_PART_STAMPS)/place.sha $(UPP_PART_RESULTS)/2_floorplan.odb
	$(UPP_PART_ORFS) do-place

# The flow's variables as a shell file, for the checks
$(UPP_PART_WORK)/flow_vars.sh: $(UPP_PART_STAMPS)/place.sha
	$(UPP_PART_ORFS) vars
	cp $(UPP_PART_WORK)/objects/asap7/upp_part/base/vars.sh $@

part-synth: $(UPP_PART_RESULTS)/1_synth.odb
part-floorplan: $(UPP_PART_RESULTS)/2_floorplan.odb
part-place: $(PART_PLACED_ODB) part-check

# Unconstrained endpoints, unmatched constraints, illegal macros and open
# supplies on the placed database, in the flow's SDC and each sign-off mode
part-check: $(PART_PLACED_ODB) $(UPP_PART_WORK)/flow_vars.sh
	cd $(UPP_PART_ROOT) && . $(UPP_PART_WORK)/flow_vars.sh && failed=0 && \
	for sdc in $(UPP_PART_CHECK_SDC); do \
	  CHECK_ODB=$(PART_PLACED_ODB) CHECK_LOGS=$(UPP_PART_LOGS) CHECK_SDC=$$sdc \
	    timeout 900 $(UPP_PART_OPENROAD) -no_init -exit flow/common/check_place.tcl \
	    > $(UPP_PART_WORK)/check_place_$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; grep '^check_place:' $(UPP_PART_WORK)/check_place_$$(basename $$sdc .sdc).log; \
	  [ $$status -eq 0 ] || failed=1; \
	done; exit $$failed

# The placed design and the flow's settings against the floorplan and scan targets
floorplan-check: $(PART_PLACED_ODB) $(UPP_PART_WORK)/flow_vars.sh
	cd $(UPP_PART_ROOT) && . $(UPP_PART_WORK)/flow_vars.sh && \
	  CHECK_ODB=$(PART_PLACED_ODB) CHECK_STAGE=place \
	  timeout 600 $(UPP_PART_OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Worst setup paths of the placed partition in functional mode, for the RTL owners
part-paths: $(PART_PLACED_ODB) $(UPP_PART_WORK)/flow_vars.sh
	cd $(UPP_PART_ROOT) && . $(UPP_PART_WORK)/flow_vars.sh && \
	  REPORT_ODB=$(PART_PLACED_ODB) REPORT_SDC=constraints/upp_part_func.sdc \
	  REPORT_OUT=$(UPP_PART_WORK)/paths.txt REPORT_COUNT=20 \
	  timeout 900 $(UPP_PART_OPENROAD) -no_init -exit flow/common/report_paths.tcl > $(UPP_PART_WORK)/paths.log 2>&1
	cat $(UPP_PART_WORK)/paths.txt

# Clock tree, routing, GDS and hand-off views
PART_CTS_ODB    = $(UPP_PART_RESULTS)/4_cts.odb
PART_GRT_ODB    = $(UPP_PART_RESULTS)/5_1_grt.odb
PART_ROUTED_ODB = $(UPP_PART_RESULTS)/5_route.odb
PART_ECO_ODB    = $(UPP_PART_RESULTS)/5_4_eco.odb
PART_SWAP_ODB   = $(UPP_PART_RESULTS)/5_5_swap.odb
PART_FINAL_ODB  = $(UPP_PART_RESULTS)/6_final.odb
PART_FINAL_GDS  = $(UPP_PART_RESULTS)/6_final.gds
PART_VIEW_CORNERS = slow typical fast
PART_RC_CORNERS = SS TT FF
PART_VIEW_FILES = $(addprefix $(UPP_PART_WORK)/upp_part, .lef .gds .v _func.sdc _shift.sdc) \
  $(foreach corner,$(PART_VIEW_CORNERS),$(UPP_PART_WORK)/upp_part_$(corner).lib) \
  $(foreach corner,$(PART_RC_CORNERS),$(UPP_PART_WORK)/upp_part_$(corner).spef)

UPP_PART_CTS_INPUTS = $(UPP_PART_STAMPS)/place.sha \
  $(addprefix $(UPP_PART_ROOT)/flow/, upp_part/cts.mk upp_part/pre_cts.tcl upp_part/post_cts.tcl \
    upp_part/straps.tcl common/clock_gates.tcl common/port_budgets.tcl)
UPP_PART_ROUTE_INPUTS = $(UPP_PART_STAMPS)/cts.sha \
  $(addprefix $(UPP_PART_ROOT)/flow/, upp_part/route.mk upp_part/pre_global_route.tcl \
    upp_part/post_global_route.tcl common/port_budgets.tcl)
UPP_PART_ECO_INPUTS = $(UPP_PART_STAMPS)/route.sha \
  $(addprefix $(UPP_PART_ROOT)/flow/, upp_part/eco.mk upp_part/eco_extract.tcl upp_part/eco.tcl \
    common/port_budgets.tcl common/clock_gates.tcl common/clock_leaves.tcl)
UPP_PART_SWAP_INPUTS = $(UPP_PART_STAMPS)/eco.sha \
  $(addprefix $(UPP_PART_ROOT)/flow/, upp_part/eco.mk upp_part/eco_extract.tcl upp_part/eco_swap.tcl \
    common/port_budgets.tcl)
UPP_PART_FINAL_INPUTS = $(UPP_PART_STAMPS)/swap.sha \
  $(addprefix $(UPP_PART_ROOT)/flow/, upp_part/final.mk upp_part/post_final_report.tcl \
    common/port_budgets.tcl common/slack_report.tcl)
UPP_PART_VIEWS_INPUTS = $(UPP_PART_STAMPS)/final.sha \
  $(addprefix $(UPP_PART_ROOT)/, flow/common/abstract_lef.tcl flow/common/timing_view.tcl \
    flow/common/handoff_sdc.tcl \
    constraints/upp_part_views.sdc constraints/upp_part_func.sdc constraints/upp_part_shift.sdc)

# The ECO runs outside the stock stages, so its settings come in here.
include $(UPP_PART_DIR)/eco.mk

# Liberty of each view corner, as named in the flow's variables
UPP_PART_VIEW_LIBS_slow    = WC_NLDM_LIB_FILES
UPP_PART_VIEW_LIBS_typical = TC_NLDM_LIB_FILES
UPP_PART_VIEW_LIBS_fast    = BC_NLDM_LIB_FILES

.PHONY: part-cts part-grt part-route part-eco part-swap part-final part-views

$(UPP_PART_STAMPS)/cts.sha: $(UPP_PART_STAMPS)/place.sha upp_part-hash
	$(call upp_part_hash,$(UPP_PART_CTS_INPUTS))
$(UPP_PART_STAMPS)/route.sha: $(UPP_PART_STAMPS)/cts.sha upp_part-hash
	$(call upp_part_hash,$(UPP_PART_ROUTE_INPUTS))
$(UPP_PART_STAMPS)/eco.sha: $(UPP_PART_STAMPS)/route.sha upp_part-hash
	$(call upp_part_hash,$(UPP_PART_ECO_INPUTS))
$(UPP_PART_STAMPS)/swap.sha: $(UPP_PART_STAMPS)/eco.sha upp_part-hash
	$(call upp_part_hash,$(UPP_PART_SWAP_INPUTS))
$(UPP_PART_STAMPS)/final.sha: $(UPP_PART_STAMPS)/swap.sha upp_part-hash
	$(call upp_part_hash,$(UPP_PART_FINAL_INPUTS))
$(UPP_PART_STAMPS)/views.sha: $(UPP_PART_STAMPS)/final.sha upp_part-hash
	$(call upp_part_hash,$(UPP_PART_VIEWS_INPUTS))

$(PART_CTS_ODB): $(UPP_PART_STAMPS)/cts.sha $(PART_PLACED_ODB)
	$(UPP_PART_ORFS) do-cts

# Global routing alone first, so that congestion and slack can be judged there
$(PART_GRT_ODB): $(UPP_PART_STAMPS)/route.sha $(PART_CTS_ODB)
	$(UPP_PART_ORFS) do-grt

$(PART_ROUTED_ODB): $(PART_GRT_ODB)
	$(UPP_PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database, against its extracted parasitics: long clock leaves
# split, then hold repair. Only the nets whose pins it changes lose their wires,
# and detailed routing then runs to the end of its schedule.
$(PART_ECO_ODB): $(UPP_PART_STAMPS)/eco.sha $(PART_ROUTED_ODB)
	$(UPP_PART_ORFS) run RUN_SCRIPT=$(UPP_PART_ROOT)/flow/upp_part/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_EXTRACT_ODB=5_3_fillcell.odb ECO_EXTRACT_SPEF=5_4_eco.spef
	$(UPP_PART_ORFS) run RUN_SCRIPT=$(UPP_PART_ROOT)/flow/upp_part/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Threshold-voltage swaps on the ECO's database for the last hold and clock slew
# misses, which change no wire; the final stage starts from its database.
$(PART_SWAP_ODB): $(UPP_PART_STAMPS)/swap.sha $(PART_ECO_ODB)
	$(UPP_PART_ORFS) run RUN_SCRIPT=$(UPP_PART_ROOT)/flow/upp_part/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_swap_extract \
	  ECO_EXTRACT_ODB=5_4_eco.odb ECO_EXTRACT_SPEF=5_5_swap.spef
	$(UPP_PART_ORFS) run RUN_SCRIPT=$(UPP_PART_ROOT)/flow/upp_part/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_swap

$(PART_FINAL_GDS): $(UPP_PART_STAMPS)/final.sha $(PART_SWAP_ODB)
	$(UPP_PART_ORFS) do-6_1_fill do-6_1_fill.sdc
	cp $(PART_SWAP_ODB) $(UPP_PART_RESULTS)/6_1_fill.odb
	$(UPP_PART_ORFS) do-6_final.sdc do-6_report elapsed
	$(UPP_PART_ORFS) do-gds

# Views, each in an openroad session of its own
$(UPP_PART_WORK)/upp_part.lef: $(UPP_PART_STAMPS)/views.sha $(PART_FINAL_GDS) $(UPP_PART_WORK)/flow_vars.sh
	cd $(UPP_PART_ROOT) && . $(UPP_PART_WORK)/flow_vars.sh && \
	  VIEW_ODB=$(PART_FINAL_ODB) VIEW_OUT=$@ \
	  timeout 900 $(UPP_PART_OPENROAD) -no_init -exit flow/common/abstract_lef.tcl > $(UPP_PART_LOGS)/7_abstract_lef.log 2>&1

$(UPP_PART_WORK)/upp_part_%.lib: $(UPP_PART_STAMPS)/views.sha $(PART_FINAL_GDS) $(UPP_PART_WORK)/flow_vars.sh
	cd $(UPP_PART_ROOT) && . $(UPP_PART_WORK)/flow_vars.sh && \
	  VIEW_CELL=upp_part VIEW_CORNER=$* VIEW_LIBS="$${$(UPP_PART_VIEW_LIBS_$*)} $${ADDITIONAL_LIBS}" \
	  VIEW_ODB=$(PART_FINAL_ODB) VIEW_SPEF=$(UPP_PART_RESULTS)/6_final.spef \
	  VIEW_SDC=constraints/upp_part_views.sdc VIEW_OUT=$@ \
	  timeout 900 $(UPP_PART_OPENROAD) -no_init -exit flow/common/timing_view.tcl > $(UPP_PART_LOGS)/7_view_$*.log 2>&1

$(UPP_PART_WORK)/upp_part.gds: $(PART_FINAL_GDS)
	cp $< $@
$(UPP_PART_WORK)/upp_part.v: $(PART_FINAL_GDS)
	cp $(UPP_PART_RESULTS)/6_final.v $@

# SPEF of each extraction corner. The platform's RCX rules hold a single process
# model, so the final stage's extraction serves SS, TT and FF alike.
$(UPP_PART_WORK)/upp_part_%.spef: $(PART_FINAL_GDS)
	cp $(UPP_PART_RESULTS)/6_final.spef $@

# Each mode's SDC with the register that its port budgets count from named, chosen
# on the final layout at every view corner together
$(UPP_PART_WORK)/upp_part_%.sdc: $(UPP_PART_ROOT)/constraints/upp_part_%.sdc $(UPP_PART_STAMPS)/views.sha \
  $(PART_FINAL_GDS) $(UPP_PART_WORK)/flow_vars.sh
	cd $(UPP_PART_ROOT) && . $(UPP_PART_WORK)/flow_vars.sh && VIEW_CORNERS="$(PART_VIEW_CORNERS)" \
	  $(foreach corner,$(PART_VIEW_CORNERS),VIEW_LIBS_$(corner)="$${$(UPP_PART_VIEW_LIBS_$(corner))} $${ADDITIONAL_LIBS}") \
	  VIEW_ODB=$(PART_FINAL_ODB) VIEW_SPEF=$(UPP_PART_RESULTS)/6_final.spef \
	  VIEW_SDC=constraints/upp_part_$*.sdc VIEW_OUT=$@ \
	  timeout 900 $(UPP_PART_OPENROAD) -no_init -exit flow/common/handoff_sdc.tcl > $(UPP_PART_LOGS)/7_sdc_$*.log 2>&1; \
	  status=$$?; grep '^handoff_sdc:' $(UPP_PART_LOGS)/7_sdc_$*.log; exit $$status

part-cts: $(PART_CTS_ODB)
part-grt: $(PART_GRT_ODB)
part-route: $(PART_ROUTED_ODB)
part-eco: $(PART_ECO_ODB)
part-swap: $(PART_SWAP_ODB)
part-final: $(PART_FINAL_GDS)
part-views: $(PART_VIEW_FILES)

# Layout picture of the final GDS for the README and the run records: M2 to M6,
# each SRAM outlined and named after its g_sram index
$(UPP_PART_ROOT)/runs/upp_part_layout.png: $(PART_FINAL_GDS) $(UPP_PART_RESULTS)/6_final.def \
  $(UPP_PART_ROOT)/flow/common/layout_image.py
	cd $(UPP_PART_ROOT) && timeout 600 klayout -zz -rd gds=$(PART_FINAL_GDS) \
	  -rd def_file=$(UPP_PART_RESULTS)/6_final.def -rd lef=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=$@ -rd size=900x450 \
	  -rd layers=20,30,40,50,60 -rd label='(g_sram\[[0-9]+\])' -r flow/common/layout_image.py

.PHONY: part-image
part-image: $(UPP_PART_ROOT)/runs/upp_part_layout.png
