# OWN CHECKS
# Targets that the sign-off command leaves to the project. Each script prints its figures and PASS or FAIL, and
# exits non-zero on a miss or when it cannot run. The flat checks read the top's netlist and the partition's
# netlist, each with its own parasitics. Hold cells are counted in the layouts of CHECK_STAGE. Every level, corner
# and mode of a target is run, and the target fails if one of them failed.
CHECK_DIR := $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_THREADS := 4
CHECK_CORNERS := slow typ fast
ESTIMATE ?= 0

CHECK_TARGETS := checks check-reset-crossing check-spares check-kit-cells check-antennas check-views check-area check-hold-buffers check-insertion check-skew check-taps flat-timing
.PHONY: $(CHECK_TARGETS)
$(CHECK_TARGETS): PNR_THREADS := $(CHECK_THREADS)
$(CHECK_TARGETS): THREADS := $(CHECK_THREADS)

checks: check-area check-hold-buffers check-insertion check-skew check-taps flat-timing check-kit-cells check-spares \
  check-reset-crossing

# $(call run_check,SCRIPT,LOG,ENVIRONMENT) keeps the whole output in LOG and prints the verdicts and figures.
run_check = mkdir -p $(dir $(2)) && LEVEL=sfs_top BUILD_DIR=$(BUILD) THREADS=$(CHECK_THREADS) $(3) \
  $(if $(FLOW_HOOKS),FLOW_HOOKS=$(FLOW_HOOKS)) \
  $(PNR) scripts/$(1).tcl > $(2) 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|NOTE|     )' $(2); test $$code -eq 0 && grep -q '^PASS: ' $(2)

# VIEWS FOR FLAT TIMING
# By default the flat checks read the netlists and parasitics that the flow writes for each level.
# FLAT_FROM=signoff reads the same netlists with the parasitics that sign-off runs of both levels extracted
# (FLAT_TOP_RUN, FLAT_CORR_RUN), so that flat timing stands on sign-off's basis. FLAT_FROM=export writes them
# here from the layouts of CHECK_STAGE, extracted with the kit's one set of rules, or with ESTIMATE=1 estimated
# from a placement that has no wires yet. No layout is a prerequisite here, so that a check never starts a
# stage of the flow: a missing file fails the check.
FLAT_FROM ?= views
ifeq ($(FLAT_FROM),views)
FLAT_FILES = TOP_NETLIST=$(BUILD)/sfs_top/views/sfs_top.v CORR_NETLIST=$(BUILD)/sfs_corr/final/sfs_corr.v \
  TOP_SPEF=$(BUILD)/sfs_top/views/sfs_top.spef CORR_SPEF='$(BUILD)/sfs_corr/final/sfs_corr_{corner}.spef'
FLAT_DEPS :=
else ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_RUN ?= $(BUILD)/signoff/sfs_top
FLAT_CORR_RUN ?= $(BUILD)/signoff/sfs_corr-ne
FLAT_FILES = TOP_NETLIST=$(BUILD)/sfs_top/views/sfs_top.v CORR_NETLIST=$(BUILD)/sfs_corr/final/sfs_corr.v \
  TOP_SPEF='$(FLAT_TOP_RUN)/parasitics/{corner_name}.spef' CORR_SPEF='$(FLAT_CORR_RUN)/parasitics/{corner_name}.spef'
FLAT_DEPS :=
else
CHECK_VIEWS := $(CHECK_DIR)/views/$(CHECK_STAGE)
FLAT_FILES = TOP_NETLIST=$(CHECK_VIEWS)/sfs_top/sfs_top.v CORR_NETLIST=$(CHECK_VIEWS)/sfs_corr/sfs_corr.v \
  TOP_SPEF=$(CHECK_VIEWS)/sfs_top/sfs_top.spef CORR_SPEF=$(CHECK_VIEWS)/sfs_corr/sfs_corr.spef
FLAT_DEPS := check-views
endif

# $(call export_views,LEVEL) writes the netlist and parasitics of a level's database.
export_views = mkdir -p $(CHECK_VIEWS)/$(1) && LEVEL=$(1) BUILD_DIR=$(BUILD) THREADS=$(CHECK_THREADS) \
  DATABASE=$(BUILD)/$(1)/$(CHECK_STAGE)/$(1).odb VIEW_DIR=$(CHECK_VIEWS)/$(1) ESTIMATE=$(ESTIMATE) \
  $(PNR) scripts/export_views.tcl > $(CHECK_VIEWS)/$(1)/export.log 2>&1 || { tail -n 20 $(CHECK_VIEWS)/$(1)/export.log; exit 1; }

check-views:
	$(call export_views,sfs_corr)
	$(call export_views,sfs_top)

# AREA AND OUTLINE
# The partition's utilization target holds at RTL freeze, on the scan stage's layout before the placer's repairs.
area_check = mkdir -p $(CHECK_DIR) && LEVEL=$(1) BUILD_DIR=$(BUILD) THREADS=$(CHECK_THREADS) CHECK=1 DEF=$(2) \
  $(OPENROAD) -no_init -exit scripts/report_area.tcl > $(CHECK_DIR)/area_$(1).log 2>&1; code=$$?; \
  sed -n '/^$(1) /,$$p' $(CHECK_DIR)/area_$(1).log; test $$code -eq 0 && grep -q '^PASS: ' $(CHECK_DIR)/area_$(1).log

check-area:
	status=0; { $(call area_check,sfs_corr,$(BUILD)/sfs_corr/scan/sfs_corr.def); } || status=1; \
	  { $(call area_check,sfs_top,$(BUILD)/sfs_top/place/sfs_top.def); } || status=1; exit $$status

# ECO RESERVE AND SCAN IN THE ROUTED LAYOUTS
# The floorplan check's sections on the spare cells and the chains, on each level's final layout.
# TOP_SPARES_USED names the file of spare cells that a metal-only change of the top put to use.
spare_check = LEVEL=$(1) BUILD_DIR=$(BUILD) DEF=$(BUILD)/$(1)/final/$(1).def CHECKS="scan spares" \
  $(if $(and $(TOP_SPARES_USED),$(filter sfs_top,$(1))),SPARES_USED=$(TOP_SPARES_USED)) \
  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/spares_$(1).log 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|NOTE|     [0-9])' $(CHECK_DIR)/spares_$(1).log; test $$code -eq 0 && grep -q '^PASS: ' $(CHECK_DIR)/spares_$(1).log

check-spares:
	mkdir -p $(CHECK_DIR)
	status=0; $(foreach level,sfs_corr sfs_top,{ $(call spare_check,$(level)); } || status=1;) exit $$status

# HOLD CELLS
hold_check = $(call run_check,check_hold_buffers,$(CHECK_DIR)/hold_$(1).log,LEVEL=$(1) DATABASE=$(BUILD)/$(1)/$(CHECK_STAGE)/$(1).odb)

check-hold-buffers:
	status=0; $(foreach level,sfs_corr sfs_top,{ $(call hold_check,$(level)); } || status=1;) exit $$status

# SYMBOL RESET INTO THE APB SIDE
# The ready synchronizer's output reaches the APB state machine's copy of it alone, in the routed top.
check-reset-crossing:
	$(call run_check,check_reset_crossing,$(CHECK_DIR)/reset_crossing.log,DATABASE=$(BUILD)/sfs_top/final/sfs_top.odb)

# CLOCK TREE, FLAT
check-insertion: $(FLAT_DEPS)
	$(call run_check,check_insertion,$(CHECK_DIR)/insertion_slow.log,$(FLAT_FILES) CORNER=slow)

check-skew: $(FLAT_DEPS)
	status=0; $(foreach corner,slow fast,{ $(call run_check,check_skew,$(CHECK_DIR)/skew_$(corner).log,$(FLAT_FILES) CORNER=$(corner)); } || status=1;) exit $$status

check-taps: $(FLAT_DEPS)
	status=0; $(foreach corner,$(CHECK_CORNERS),{ $(call run_check,check_taps,$(CHECK_DIR)/taps_$(corner).log,$(FLAT_FILES) CORNER=$(corner)); } || status=1;) exit $$status

# TIMING, FLAT
# Both modes at the slow and fast corners from the mean register arrival, as the sign-off limits count, and the
# symbol clock's ports from the clk_sym pin in func.
FLAT_RUNS := func-slow-mean func-fast-mean shift-slow-mean shift-fast-mean func-slow-pin func-fast-pin
flat_run = $(call run_check,flat_timing,$(CHECK_DIR)/flat_$(1).log,$(FLAT_FILES) \
  MODE=$(word 1,$(subst -, ,$(1))) CORNER=$(word 2,$(subst -, ,$(1))) REFERENCE=$(word 3,$(subst -, ,$(1))) \
  REPORT=$(CHECK_DIR)/flat_$(1).rpt)

flat-timing: $(FLAT_DEPS)
	status=0; $(foreach run,$(FLAT_RUNS),{ $(call flat_run,$(run)); } || status=1;) exit $$status

# ANTENNAS ACROSS THE PARTITION EDGES
# The partition's abstract has no antenna figures, so the router cannot see a top wire's charge on a partition's
# gates. The kit's deck, made strict, reads the assembled layout flat. It takes a quarter of an hour on one core,
# so only make signoff runs it.
check-antennas:
	scripts/check_antennas_gds.sh $(BUILD)/sfs_top/final/sfs_top.gds sfs_top $(CHECK_DIR)/antennas

# KIT MEMORIES IN THE LAYOUTS
# The memories that the flow merges into each level's GDS must be the kit's layouts, shape for shape. This stands
# in where the sign-off command, checking the top's layout inside the partition, does not take the kit's memories
# as black boxes (see signoff/pending).
CORR_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist,RM_IHPSG13_2P_256x16_c2_bm_bist
TOP_MEMORIES := $(CORR_MEMORIES),RM_IHPSG13_1P_256x32_c2_bm_bist
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
check-kit-cells:
	mkdir -p $(CHECK_DIR) && $(KLAYOUT_PYTHON) scripts/check_kit_cells.py \
	  $(BUILD)/sfs_corr/final/sfs_corr.gds $(CORR_MEMORIES) $(BUILD)/sfs_top/final/sfs_top.gds $(TOP_MEMORIES) \
	  > $(CHECK_DIR)/kit_cells.log 2>&1; code=$$?; cat $(CHECK_DIR)/kit_cells.log; \
	  test $$code -eq 0 && grep -q '^PASS: ' $(CHECK_DIR)/kit_cells.log
