# PEAK-CHAIN HOPS
# Reads an existing build, as the own checks do, and needs the variables of scripts/checks.mk. The flat step times
# the assembled design on the basis that FLAT_FROM selects. The layout step reads the placed top and partition of
# CHECK_STAGE and the partition's sign-off runs of the four contexts, which may come from another build of the
# same partition layout.
CHAIN_SIGNOFF_NE ?= $(BUILD)/signoff/sfs_corr-ne
CHAIN_SIGNOFF_SE ?= $(BUILD)/signoff/sfs_corr-se
CHAIN_SIGNOFF_SW ?= $(BUILD)/signoff/sfs_corr-sw
CHAIN_SIGNOFF_NW ?= $(BUILD)/signoff/sfs_corr-nw
CHAIN_FLAT := $(CHECK_DIR)/chain_hops_flat.txt

.PHONY: chain-hops
chain-hops: PNR_THREADS := $(CHECK_THREADS)
chain-hops: $(FLAT_DEPS)
	rm -f $(CHAIN_FLAT) $(CHECK_DIR)/chain_hops.rpt
	$(call run_check,report_chain_hops,$(CHECK_DIR)/chain_hops_flat.log,$(FLAT_FILES) STEP=flat FLAT_HOPS=$(CHAIN_FLAT))
	LEVEL=sfs_top BUILD_DIR=$(BUILD) THREADS=$(CHECK_THREADS) STEP=layout FLAT_HOPS=$(CHAIN_FLAT) \
	  TOP_DEF=$(BUILD)/sfs_top/$(CHECK_STAGE)/sfs_top.def CORR_DEF=$(BUILD)/sfs_corr/$(CHECK_STAGE)/sfs_corr.def \
	  CORR_LEF=$(BUILD)/sfs_corr/abstract/sfs_corr.lef SIGNOFF_NE=$(CHAIN_SIGNOFF_NE) SIGNOFF_SE=$(CHAIN_SIGNOFF_SE) \
	  SIGNOFF_SW=$(CHAIN_SIGNOFF_SW) SIGNOFF_NW=$(CHAIN_SIGNOFF_NW) REPORT=$(CHECK_DIR)/chain_hops.rpt \
	  $(OPENROAD) -no_init -exit scripts/report_chain_hops.tcl > $(CHECK_DIR)/chain_hops.log 2>&1; code=$$?; \
	  grep -E '^(PASS|FAIL|NOTE|     )' $(CHECK_DIR)/chain_hops.log; test -f $(CHECK_DIR)/chain_hops.rpt && cat $(CHECK_DIR)/chain_hops.rpt; \
	  test $$code -eq 0 && grep -q '^PASS: ' $(CHECK_DIR)/chain_hops.log
