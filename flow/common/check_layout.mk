# Layout targets of each level's final database that sign-off does not judge

LAYOUT_PART_ODB ?= $(BUILD)/upp_part/results/asap7/upp_part/base/6_final.odb
LAYOUT_TOP_ODB ?= $(BUILD)/upp_top/final.odb
LAYOUT_FLOW_VARS ?= $(BUILD)/upp_part/flow_vars.sh
LAYOUT_CHECK_OUT ?= $(BUILD)/layout_check

# The target passes on the script's closing line only, so that a session that
# dies with exit status 0 still fails.
define layout_check
	@mkdir -p $(LAYOUT_CHECK_OUT)
	@rm -f $(LAYOUT_CHECK_OUT)/$(1).log
	. $(LAYOUT_FLOW_VARS) && CHECK_ODB=$(2) CHECK_LEVEL=$(3) \
	  CHECK_LIBS="$${WC_NLDM_LIB_FILES} $${ADDITIONAL_LIBS}" \
	  timeout 900 openroad -no_init -exit flow/common/check_layout.tcl > $(LAYOUT_CHECK_OUT)/$(1).log 2>&1; \
	  status=$$?; grep '^check_layout:' $(LAYOUT_CHECK_OUT)/$(1).log; \
	  grep -q '^check_layout: all items pass' $(LAYOUT_CHECK_OUT)/$(1).log || status=1; exit $$status
endef

.PHONY: layout-check layout-check-part layout-check-top
layout-check: layout-check-part layout-check-top

layout-check-part:
	$(call layout_check,upp_part,$(LAYOUT_PART_ODB),part)

layout-check-top:
	$(call layout_check,upp_top,$(LAYOUT_TOP_ODB),top)
