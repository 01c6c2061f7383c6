# Flat timing of upp_top with its upp_part copies, one sta session a corner and mode
FLAT_PART_V ?= build/upp_part/results/asap7/upp_part/base/6_final.v
FLAT_PART_SPEF ?= build/upp_part/results/asap7/upp_part/base/6_final.spef
FLAT_TOP_V ?= build/upp_top/final.v
# FLAT_TOP_SPEF=none serves only a trial on an unrouted top, whose wires then go
# unannotated.
FLAT_TOP_SPEF ?= build/upp_top/orfs/results/asap7/upp_top/base/6_final.spef
FLAT_VARS ?= build/upp_part/flow_vars.sh
FLOW_HOME ?= /opt/orfs/flow
FLAT_OUT ?= build/flat_timing
# Four sessions run at once, so each takes two threads.
FLAT_THREADS ?= 2
FLAT_UNANNOTATED_PCT ?= 0.1
FLAT_RUNS ?= SS-func SS-shift FF-func FF-shift
# Port budgets from the top's registers, as sign-off reads them, or from every
# register read flat (flow/common/flat_timing.tcl)
FLAT_REFERENCE ?= top

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_OUT)
	test -r $(FLAT_VARS)
	export FLOW_HOME=$(FLOW_HOME) && . $(FLAT_VARS) && pids= && \
	for run in $(FLAT_RUNS); do \
	  corner=$${run%-*} mode=$${run#*-}; \
	  rm -f $(FLAT_OUT)/$$run.log; \
	  case $$corner in SS) libs=$$WC_NLDM_LIB_FILES;; FF) libs=$$BC_NLDM_LIB_FILES;; esac; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs $$ADDITIONAL_LIBS" \
	  FLAT_PART_V=$(FLAT_PART_V) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	  FLAT_TOP_V=$(FLAT_TOP_V) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SDC=flow/common/flat_timing.sdc FLAT_MODE_SDC=constraints/upp_top_$$mode.sdc \
	  FLAT_UNANNOTATED_PCT=$(FLAT_UNANNOTATED_PCT) FLAT_REFERENCE=$(FLAT_REFERENCE) FLAT_REPORT=$(FLAT_OUT)/$$run.paths \
	    timeout 3600 sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/common/flat_timing.tcl \
	    > $(FLAT_OUT)/$$run.log 2>&1 & pids="$$pids $$!:$$run"; \
	done; \
	failed=; \
	for entry in $$pids; do \
	  run=$${entry#*:} corner=$${run%-*} mode=$${run#*-}; \
	  wait $${entry%%:*} && grep -q "^flat_timing: $$corner $$mode PASS$$" $(FLAT_OUT)/$$run.log || failed="$$failed $$run"; \
	  grep -Eq "^flat_timing: $$corner $$mode (PASS$$|FAIL)" $(FLAT_OUT)/$$run.log || \
	    echo "flat_timing: $$corner $$mode FAIL no verdict, see $(FLAT_OUT)/$$run.log"; \
	done; \
	grep -h '^flat_timing:' $(addprefix $(FLAT_OUT)/,$(addsuffix .log,$(FLAT_RUNS))); \
	if [ -n "$$failed" ]; then echo "flat_timing: FAIL$$failed"; exit 1; fi
