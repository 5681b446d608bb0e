# TIMING WITH THE METAL FILL
# The fill goes into the GDS alone, so sign-off extracts the routed layout without it. This check extracts each
# level again with the fill of its stream as grounded wires, on sign-off's rules, and times both levels and the
# flat design with and without it. It reads an existing build and the sign-off runs of both levels, and starts
# no stage of the flow: a missing file fails the check.
FILL_DIR := $(BUILD)/checks/fill
FILL_THREADS := 4
FILL_PYTHON := $(or $(PYTHON_EXE),python3)
FLAT_TOP_RUN ?= $(BUILD)/signoff/sfs_top
FLAT_CORR_RUN ?= $(BUILD)/signoff/sfs_corr-ne
FILL_RUN_sfs_top = $(FLAT_TOP_RUN)
FILL_RUN_sfs_corr = $(FLAT_CORR_RUN)

# Each context's level runs read the parasitics and report of that context's own sign-off run. The constraints
# must be those that the sign-off runs read, or the repeat of their slack fails.
CONTEXT_RUN_ne ?= $(BUILD)/signoff/sfs_corr-ne
CONTEXT_RUN_se ?= $(BUILD)/signoff/sfs_corr-se
CONTEXT_RUN_sw ?= $(BUILD)/signoff/sfs_corr-sw
CONTEXT_RUN_nw ?= $(BUILD)/signoff/sfs_corr-nw
FILL_RUN_sfs_corr-ne = $(CONTEXT_RUN_ne)
FILL_RUN_sfs_corr-se = $(CONTEXT_RUN_se)
FILL_RUN_sfs_corr-sw = $(CONTEXT_RUN_sw)
FILL_RUN_sfs_corr-nw = $(CONTEXT_RUN_nw)
FILL_CONSTRAINTS ?= $(CURDIR)/constraints

# The router's own extraction gave 4% more net capacitance than sign-off's on the same partition layout, so
# OpenROAD extracts here, and the repeat without fill must give sign-off's figures net by net.
FILL_EXTRACT = $(OPENROAD) -no_init -exit -threads $(FILL_THREADS)
FILL_REPEAT_TOLERANCE := 0.001

# $(call fill_step,LOG,COMMAND) keeps the whole output in LOG and prints the verdicts and figures, or the end
# of the log where the step stopped without a verdict.
fill_step = mkdir -p $(dir $(1)) && { $(2); } > $(1) 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|NOTE|     )' $(1); grep -qE '^(PASS|FAIL): ' $(1) || tail -n 5 $(1); \
  test $$code -eq 0 && grep -q '^PASS: ' $(1)

fill_env = LEVEL=$(1) BUILD_DIR=$(BUILD) THREADS=$(FILL_THREADS) $(if $(FLOW_HOOKS),FLOW_HOOKS=$(FLOW_HOOKS))

# EXTRACTION
# $(call fill_extract,LEVEL,NAME,FILL SHAPES) writes NAME/LEVEL_{corner_name}.spef.
fill_extract = $(call fill_step,$(FILL_DIR)/extract_$(1)_$(2).log,$(call fill_env,$(1)) \
  DEF=$(BUILD)/$(1)/final/$(1).def FILL_SHAPES=$(3) SPEF='$(FILL_DIR)/$(2)/$(1)_{corner_name}.spef' \
  REFERENCE_SPEF='$(FILL_RUN_$(1))/parasitics/{corner_name}.spef' $(FILL_EXTRACT) scripts/fill_extract.tcl)

fill_level = \
  { $(call fill_step,$(FILL_DIR)/shapes_$(1).log,$(FILL_PYTHON) scripts/fill_shapes.py \
      $(BUILD)/$(1)/final/$(1).gds $(1) $(FILL_DIR)/shapes/$(1).fill); } || status=1; \
  { $(call fill_extract,$(1),repeat,); } || status=1; \
  { $(call fill_step,$(FILL_DIR)/repeat_$(1).log,python3 scripts/fill_compare.py --match $(FILL_REPEAT_TOLERANCE) \
      $(FILL_RUN_$(1))/parasitics/typ_1p20V_25C.spef $(FILL_DIR)/repeat/$(1)_typ_1p20V_25C.spef $(1)-repeat); } || status=1; \
  { $(call fill_extract,$(1),spef,$(FILL_DIR)/shapes/$(1).fill); } || status=1; \
  { $(call fill_step,$(FILL_DIR)/added_$(1).log,python3 scripts/fill_compare.py \
      $(FILL_RUN_$(1))/parasitics/typ_1p20V_25C.spef $(FILL_DIR)/spef/$(1)_typ_1p20V_25C.spef $(1)-fill 'clk|clknet'); } || status=1; \
  { $(call fill_step,$(FILL_DIR)/clock_nets_$(1).log,$(call fill_env,$(1)) DEF=$(BUILD)/$(1)/final/$(1).def \
      CLOCK_NETS=$(FILL_DIR)/clock_nets_$(1).txt CONSTRAINTS_DIR=$(FILL_CONSTRAINTS) $(FILL_EXTRACT) scripts/fill_clock_nets.tcl); } || status=1; \
  $(foreach side,clock data,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,\
  { $(call fill_step,$(FILL_DIR)/mix_$(1)_$(side)_$(corner).log,python3 scripts/fill_mix.py $(FILL_RUN_$(1))/parasitics/$(corner).spef \
      $(FILL_DIR)/spef/$(1)_$(corner).spef $(FILL_DIR)/clock_nets_$(1).txt $(side) $(FILL_DIR)/$(FILL_SPEF_DIR_$(side))/$(1)_$(corner).spef); } || status=1;))

# LEVEL TIMING
# $(call fill_level_timing,RUN,MODE,CORNER) times one level on each set of parasitics: sign-off's, with the fill
# on every net, on the clock nets alone and on the data nets alone. A run is the top or the partition in one of
# its four contexts, which differ only in their port budgets. Without the fill each run must repeat sign-off's
# slack. The level runs time in OpenSTA, which takes the same branch of the SDC's helper as sign-off.
FILL_SETS := signoff fill clock data

# The mixed sets bound hold and setup where the margins are thinnest: functional mode, both corners, the partition
# in context NE and the top, and the flat design. Every other run takes sign-off's parasitics and the full fill.
FILL_MIXED_RUNS := sfs_corr-ne_func_slow sfs_corr-ne_func_fast sfs_top_func_slow sfs_top_func_fast \
  func-slow-mean func-fast-mean func-slow-pin func-fast-pin
fill_sets = $(if $(filter $(1),$(FILL_MIXED_RUNS)),$(FILL_SETS),signoff fill)
fill_level_name = $(word 1,$(subst -, ,$(1)))
FILL_SPEF_DIR_fill := spef
FILL_SPEF_DIR_clock := spef_clock
FILL_SPEF_DIR_data := spef_data
fill_level_spef = $(if $(filter signoff,$(2)),$(FILL_RUN_$(1))/parasitics,$(FILL_DIR)/$(FILL_SPEF_DIR_$(2))/$(call fill_level_name,$(1))_)
fill_level_timing = $(foreach parasitics,$(call fill_sets,$(1)_$(2)_$(3)),\
  { $(call fill_step,$(FILL_DIR)/level/$(1)_$(2)_$(3)_$(parasitics).log,$(call fill_env,$(call fill_level_name,$(1))) \
    $(if $(word 2,$(subst -, ,$(1))),CONTEXT=$(word 2,$(subst -, ,$(1)))) MODE=$(2) CORNER=$(3) CONSTRAINTS_DIR=$(FILL_CONSTRAINTS) \
    DEF=$(BUILD)/$(call fill_level_name,$(1))/final/$(call fill_level_name,$(1)).def \
    SPEF='$(call fill_level_spef,$(1),$(parasitics))$(if $(filter signoff,$(parasitics)),/){corner_name}.spef' \
    $(if $(filter signoff,$(parasitics)),SIGNOFF_REPORT=$(FILL_RUN_$(1))/report.json) \
    REPORT=$(FILL_DIR)/level/$(1)_$(2)_$(3)_$(parasitics).rpt $(FILL_EXTRACT) scripts/level_timing.tcl); } || status=1;)

FILL_LEVELS := sfs_corr-ne sfs_corr-se sfs_corr-sw sfs_corr-nw sfs_top
FILL_LEVEL_RUNS := $(foreach level,$(FILL_LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast,$(level)_$(mode)_$(corner))))

# FLAT TIMING AND CLOCK TREE
FILL_FLAT_FILES = TOP_NETLIST=$(BUILD)/sfs_top/views/sfs_top.v CORR_NETLIST=$(BUILD)/sfs_corr/final/sfs_corr.v
FILL_SPEF_signoff = TOP_SPEF='$(FLAT_TOP_RUN)/parasitics/{corner_name}.spef' CORR_SPEF='$(FLAT_CORR_RUN)/parasitics/{corner_name}.spef'
FILL_SPEF_fill = TOP_SPEF='$(FILL_DIR)/spef/sfs_top_{corner_name}.spef' CORR_SPEF='$(FILL_DIR)/spef/sfs_corr_{corner_name}.spef'
FILL_SPEF_clock = TOP_SPEF='$(FILL_DIR)/spef_clock/sfs_top_{corner_name}.spef' CORR_SPEF='$(FILL_DIR)/spef_clock/sfs_corr_{corner_name}.spef'
FILL_SPEF_data = TOP_SPEF='$(FILL_DIR)/spef_data/sfs_top_{corner_name}.spef' CORR_SPEF='$(FILL_DIR)/spef_data/sfs_corr_{corner_name}.spef'
FILL_FLAT_RUNS := func-slow-mean func-fast-mean shift-slow-mean shift-fast-mean func-slow-pin func-fast-pin
FILL_CLOCK_RUNS := taps-slow taps-typ taps-fast skew-slow skew-fast insertion-slow

fill_flat = $(foreach parasitics,$(call fill_sets,$(1)),\
  { $(call fill_step,$(FILL_DIR)/flat/flat_$(1)_$(parasitics).log,$(call fill_env,sfs_top) $(FILL_FLAT_FILES) $(FILL_SPEF_$(parasitics)) \
    MODE=$(word 1,$(subst -, ,$(1))) CORNER=$(word 2,$(subst -, ,$(1))) REFERENCE=$(word 3,$(subst -, ,$(1))) \
    REPORT=$(FILL_DIR)/flat/flat_$(1)_$(parasitics).rpt $(PNR) scripts/flat_timing.tcl); } || status=1;)

fill_clock = $(foreach parasitics,signoff fill,\
  { $(call fill_step,$(FILL_DIR)/clock/$(1)_$(parasitics).log,$(call fill_env,sfs_top) $(FILL_FLAT_FILES) $(FILL_SPEF_$(parasitics)) \
    CORNER=$(word 2,$(subst -, ,$(1))) $(PNR) scripts/check_$(word 1,$(subst -, ,$(1))).tcl); } || status=1;)

# CHECK
# Fill beside a wire on its own layer, over it on Metal3 and under it on Metal1.
FILL_CASES := beside over under

# The known cases run first, then each level's fill and extraction, the timing, and a table of every figure
# with and without the fill.
.PHONY: fill-timing
fill-timing: PNR_THREADS := $(FILL_THREADS)
fill-timing:
	rm -rf $(FILL_DIR) && mkdir -p $(FILL_DIR)
	status=0; started=$$(date +%s); \
	$(foreach case,$(FILL_CASES),{ $(call fill_step,$(FILL_DIR)/known_case_$(case).log,$(call fill_env,sfs_corr) \
	    CASE=$(case) CASE_DIR=$(FILL_DIR)/known_case $(FILL_EXTRACT) scripts/fill_known_case.tcl); } || status=1;) \
	$(foreach level,sfs_corr sfs_top,$(call fill_level,$(level)) echo "NOTE $(level) filled and extracted at $$(( $$(date +%s) - started )) s";) \
	$(foreach level,$(FILL_LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast,$(call fill_level_timing,$(level),$(mode),$(corner))))) \
	$(foreach run,$(FILL_FLAT_RUNS),$(call fill_flat,$(run))) \
	$(foreach run,$(FILL_CLOCK_RUNS),$(call fill_clock,$(run))) \
	{ python3 scripts/fill_summary.py $(FILL_DIR) \
	    --sets signoff,fill,clock,data $(addprefix level/,$(filter $(FILL_MIXED_RUNS),$(FILL_LEVEL_RUNS))) \
	    $(addprefix flat/flat_,$(filter $(FILL_MIXED_RUNS),$(FILL_FLAT_RUNS))) \
	    --sets signoff,fill $(addprefix level/,$(filter-out $(FILL_MIXED_RUNS),$(FILL_LEVEL_RUNS))) \
	    $(addprefix flat/flat_,$(filter-out $(FILL_MIXED_RUNS),$(FILL_FLAT_RUNS))) $(addprefix clock/,$(FILL_CLOCK_RUNS)) > $(FILL_DIR)/summary.txt 2>&1; code=$$?; cat $(FILL_DIR)/summary.txt; \
	  test $$code -eq 0; } || status=1; \
	echo "NOTE fill timing took $$(( $$(date +%s) - started )) s"; \
	if [ $$status -eq 0 ]; then echo "PASS: timing with the metal fill"; else echo "FAIL: timing with the metal fill"; fi; \
	exit $$status
