# TIMING WITH THE PDK'S CELL LIBERTY
# The flow and sign-off read the platform's cell Liberty. This check times the same layouts again with the
# PDK's own later revision, on sign-off's parasitics: the partition in each context, the top with the
# partition's abstract, and the flat design. The memories keep the kit's Liberty. Every case is timed with
# both revisions, and the check fails on negative slack with the PDK's revision. It reads an existing build
# and starts no stage of the flow, so a missing file fails it.
LIBERTY_CHECK_DIR := $(BUILD)/checks/liberty
LIBERTY_THREADS := 4
PLATFORM_CELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
PLATFORM_CELL_LIB_REVISION := 0.1.3
PDK_CELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
PDK_CELL_LIB_REVISION ?= 0.1.4

# Sign-off runs whose parasitics are read, as for FLAT_FROM=signoff. {context} stands for ne, se, sw or nw.
FLAT_TOP_RUN ?= $(BUILD)/signoff/sfs_top
FLAT_CORR_RUN ?= $(BUILD)/signoff/sfs_corr-ne
CONTEXT_RUN ?= $(BUILD)/signoff/sfs_corr-{context}

LIBERTY_MODES := func shift
LIBERTY_CORNERS := slow fast
LIBERTY_CASES := \
  $(foreach context,ne se sw nw,$(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS),partition-$(context)-$(mode)-$(corner)))) \
  $(foreach scope,top flat,$(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS),$(scope)-$(mode)-$(corner))))

# $(call liberty_files,CASE) names the netlists, parasitics and partition views of a case.
liberty_files = CORR_NETLIST=$(BUILD)/sfs_corr/final/sfs_corr.v TOP_NETLIST=$(BUILD)/sfs_top/views/sfs_top.v \
  CORR_LIBERTY='$(BUILD)/sfs_corr/abstract/sfs_corr_{corner}.lib' \
  TOP_SPEF='$(FLAT_TOP_RUN)/parasitics/{corner_name}.spef' \
  CORR_SPEF='$(if $(filter partition,$(word 1,$(subst -, ,$(1)))),$(subst {context},$(word 2,$(subst -, ,$(1))),$(CONTEXT_RUN)),$(FLAT_CORR_RUN))/parasitics/{corner_name}.spef'

# $(call liberty_session,CASE,FOLDER,REVISION) times one case with one cell Liberty.
liberty_fields = $(subst -, ,$(1))
liberty_session = LEVEL=sfs_top BUILD_DIR=$(BUILD) THREADS=$(LIBERTY_THREADS) $(if $(FLOW_HOOKS),FLOW_HOOKS=$(FLOW_HOOKS)) \
  SCOPE=$(word 1,$(call liberty_fields,$(1))) \
  $(if $(filter partition,$(word 1,$(call liberty_fields,$(1)))),CONTEXT=$(word 2,$(call liberty_fields,$(1)))) \
  MODE=$(word $(words $(call liberty_fields,$(1))),x $(call liberty_fields,$(1))) \
  CORNER=$(lastword $(call liberty_fields,$(1))) \
  CELL_LIB_DIR=$(2) LIB_REVISION=$(3) $(call liberty_files,$(1)) REPORT=$(LIBERTY_CHECK_DIR)/$(1)_$(3).rpt \
  $(PNR) scripts/liberty_timing.tcl > $(LIBERTY_CHECK_DIR)/$(1)_$(3).log 2>&1

.PHONY: liberty-timing
# A session that cannot run leaves no result line, which the summary fails, so the sessions' own exit codes
# are not needed to stop make.
liberty-timing: PNR_THREADS := $(LIBERTY_THREADS)
liberty-timing:
	rm -rf $(LIBERTY_CHECK_DIR) && mkdir -p $(LIBERTY_CHECK_DIR)
	$(foreach case,$(LIBERTY_CASES),$(call liberty_session,$(case),$(PLATFORM_CELL_LIB_DIR),$(PLATFORM_CELL_LIB_REVISION)); \
	  $(call liberty_session,$(case),$(PDK_CELL_LIB_DIR),$(PDK_CELL_LIB_REVISION));) \
	tclsh scripts/liberty_summary.tcl $(LIBERTY_CHECK_DIR) $(PLATFORM_CELL_LIB_REVISION) $(PDK_CELL_LIB_REVISION) \
	  $(LIBERTY_CASES) > $(LIBERTY_CHECK_DIR)/summary.log 2>&1; code=$$?; \
	  cat $(LIBERTY_CHECK_DIR)/summary.log; test $$code -eq 0 && grep -q '^PASS: ' $(LIBERTY_CHECK_DIR)/summary.log
