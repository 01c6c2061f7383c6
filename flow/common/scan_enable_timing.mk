# scan_en against the flow SDC's bound on each level's final extraction
SCAN_ENABLE_PART_V ?= $(BUILD)/upp_part/results/asap7/upp_part/base/6_final.v
SCAN_ENABLE_PART_SPEF ?= $(BUILD)/upp_part/results/asap7/upp_part/base/6_final.spef
SCAN_ENABLE_TOP_V ?= $(BUILD)/upp_top/final.v
SCAN_ENABLE_TOP_SPEF ?= $(BUILD)/upp_top/final.spef
SCAN_ENABLE_PART_SDC ?= constraints/upp_part_flow.sdc
SCAN_ENABLE_TOP_SDC ?= constraints/upp_top_flow.sdc
SCAN_ENABLE_VARS ?= $(BUILD)/upp_part/flow_vars.sh
SCAN_ENABLE_OUT ?= $(BUILD)/scan_enable_timing
# The top is read flat, with every partition's netlist and SPEF, so that the
# bound counts from the top's port to the partitions' flops.
SCAN_ENABLE_RUNS ?= part-SS part-TT part-FF top-SS top-TT top-FF
SCAN_ENABLE_THREADS ?= 1

.PHONY: scan-enable-timing
scan-enable-timing:
	mkdir -p $(SCAN_ENABLE_OUT)
	test -r $(SCAN_ENABLE_VARS)
	export FLOW_HOME=$(FLOW_HOME) && . $(SCAN_ENABLE_VARS) && pids= && \
	for run in $(SCAN_ENABLE_RUNS); do \
	  level=$${run%-*} corner=$${run#*-}; \
	  case $$corner in SS) libs=$$WC_NLDM_LIB_FILES;; TT) libs=$$TC_NLDM_LIB_FILES;; FF) libs=$$BC_NLDM_LIB_FILES;; \
	    *) libs=;; esac; \
	  case $$level in part) sdc=$(SCAN_ENABLE_PART_SDC);; *) sdc=$(SCAN_ENABLE_TOP_SDC);; esac; \
	  rm -f $(SCAN_ENABLE_OUT)/$$run.log; \
	  SCAN_ENABLE_LEVEL=$$level SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_LIBS="$$libs $$ADDITIONAL_LIBS" \
	  SCAN_ENABLE_SDC=$$sdc SCAN_ENABLE_PART_V=$(SCAN_ENABLE_PART_V) SCAN_ENABLE_PART_SPEF=$(SCAN_ENABLE_PART_SPEF) \
	  SCAN_ENABLE_TOP_V=$(SCAN_ENABLE_TOP_V) SCAN_ENABLE_TOP_SPEF=$(SCAN_ENABLE_TOP_SPEF) \
	  SCAN_ENABLE_REPORT=$(SCAN_ENABLE_OUT)/$$run.paths \
	    timeout 3600 sta -no_init -no_splash -threads $(SCAN_ENABLE_THREADS) -exit flow/common/scan_enable_timing.tcl \
	    > $(SCAN_ENABLE_OUT)/$$run.log 2>&1 & pids="$$pids $$!:$$run"; \
	done; \
	failed=; \
	for entry in $$pids; do \
	  run=$${entry#*:} level=$${run%-*} corner=$${run#*-}; \
	  wait $${entry%%:*} && grep -q "^scan_enable_timing: $$level $$corner PASS$$" $(SCAN_ENABLE_OUT)/$$run.log || failed="$$failed $$run"; \
	  grep -Eq "^scan_enable_timing: $$level $$corner (PASS$$|FAIL)" $(SCAN_ENABLE_OUT)/$$run.log || \
	    echo "scan_enable_timing: $$level $$corner FAIL no verdict, see $(SCAN_ENABLE_OUT)/$$run.log"; \
	done; \
	grep -h '^scan_enable_timing:' $(addprefix $(SCAN_ENABLE_OUT)/,$(addsuffix .log,$(SCAN_ENABLE_RUNS))); \
	if [ -n "$$failed" ]; then echo "scan_enable_timing: FAIL$$failed"; exit 1; fi
