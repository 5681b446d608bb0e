# FIRST REPEATER ON THE STROBE
# Times the wire from the sof_strobe pin to the chip's first repeater on a built layout, from the port driver that
# the layout has, on sign-off's parasitics of both levels. STROBE_WHAT_IF names other port buffers to compare,
# which the report marks as what-ifs. A missing file or a figure that cannot be computed fails the target.
STROBE_TOP_RUN ?= $(BUILD)/signoff/sfs_top
STROBE_CORR_RUN ?= $(BUILD)/signoff/sfs_corr-ne
STROBE_WHAT_IF ?= sg13g2_buf_2 sg13g2_buf_4
STROBE_REPORT := $(BUILD)/checks/strobe_repeater.rpt
STROBE_LOG := $(BUILD)/checks/strobe_repeater.log

.PHONY: strobe-repeater
strobe-repeater: PNR_THREADS := 2
strobe-repeater:
	mkdir -p $(dir $(STROBE_REPORT)) && LEVEL=sfs_top BUILD_DIR=$(BUILD) THREADS=$(PNR_THREADS) \
	  TOP_NETLIST=$(BUILD)/sfs_top/views/sfs_top.v CORR_NETLIST=$(BUILD)/sfs_corr/final/sfs_corr.v \
	  TOP_SPEF='$(STROBE_TOP_RUN)/parasitics/{corner_name}.spef' CORR_SPEF='$(STROBE_CORR_RUN)/parasitics/{corner_name}.spef' \
	  WHAT_IF='$(STROBE_WHAT_IF)' REPORT=$(STROBE_REPORT) $(if $(FLOW_HOOKS),FLOW_HOOKS=$(FLOW_HOOKS)) \
	  $(PNR) scripts/strobe_repeater.tcl > $(STROBE_LOG) 2>&1; code=$$?; \
	  grep -E '^(PASS|FAIL|NOTE|     )' $(STROBE_LOG); \
	  test $$code -eq 0 && grep -q '^PASS: ' $(STROBE_LOG) && cat $(STROBE_REPORT)
