include flow/stamps.mk
include tools/tools.mk
include flow/flow.mk
include flow/top_backend.mk
include tests/sim.mk
include scripts/checks.mk
include scripts/liberty_timing.mk
include scripts/strobe_repeater.mk
include scripts/fill_timing.mk
include scripts/chain_hops.mk
.DEFAULT_GOAL := all

SIGNOFF := signoff
SIGNOFF_JOBS := 4
# The top's sign-off follows the outline that the flow's settings choose.
OUTLINE := $(shell sed -n 's/^set outline \([a-z]*\).*/\1/p' flow/settings.tcl)
TOP_VARS := -D outline=$(OUTLINE)
CONTEXTS := ne se sw nw

RTL := $(wildcard rtl/*.sv)
CORR_SDC := $(call src,$(addprefix constraints/,sfs_settings.sdc sfs_corr.sdc sfs_corr_func.sdc sfs_corr_shift.sdc sfs_corr_context.sdc))
TOP_SDC := $(call src,$(addprefix constraints/,sfs_settings.sdc sfs_top.sdc sfs_top_func.sdc sfs_top_shift.sdc))
SYNTH_DEPS := $(call src,tools/synth.tcl tools/tools.mk)

CORR_SYNTH := build/sfs_corr/synth
TOP_SYNTH := build/sfs_top/synth
CORR_NETLIST := $(CORR_SYNTH)/sfs_corr.v
TOP_NETLIST := $(TOP_SYNTH)/sfs_top.v
CORR_DEF := build/sfs_corr/place/sfs_corr.def
TOP_DEF := build/sfs_top/place/sfs_top.def

.PHONY: handoff signoff equivalence-final equivalence-final-corr equivalence-final-top routed signoff-routed release
.PHONY: all synth synth-corr synth-top synth-sweep equivalence equivalence-corr equivalence-top bench early check-floorplan ci

all: synth place

# TESTBENCH
# The testbench is the locked one with the tests of revisions B and C patched in, in a copy that the design
# descriptions name.
BENCH_TB := build/tb/sfs_tb.sv
$(BENCH_TB): $(call src,tb/sfs_tb.sv tb/sfs_tb.patch)
	mkdir -p $(@D)
	cp tb/sfs_tb.sv $@.tmp
	patch --no-backup-if-mismatch $@.tmp < tb/sfs_tb.patch
	mv $@.tmp $@

# SYNTHESIS
# The partition is synthesized with the NE budgets, whose chain figures are the tightest of the four contexts.
SYNTH_CONTEXT := ne

synth: synth-corr synth-top $(TOP_SYNTH)/counts.txt
synth-corr: $(CORR_NETLIST) $(CORR_SYNTH)/sdc.ok
synth-top: $(TOP_NETLIST) $(TOP_SYNTH)/sdc.ok

$(CORR_NETLIST): $(call src,designs/sfs_corr.json) $(call src,$(RTL)) $(CORR_SDC) $(SYNTH_DEPS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,sfs_corr,$(@D),rtl/sfs_pkg.sv,$(SYNTH_CONTEXT))

$(TOP_NETLIST): $(call src,design.json) $(call src,$(RTL)) $(TOP_SDC) $(SYNTH_DEPS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,sfs_top,$(@D),rtl/sfs_pkg.sv,-)

$(TOP_SYNTH)/counts.txt: $(CORR_NETLIST) $(TOP_NETLIST) $(call src,tools/synth_counts.tcl)
	$(call synth_counts,$@,synth $(CORR_SYNTH) $(TOP_SYNTH))

# CONSTRAINT CHECKS
# Every mode, and every context of the partition, is read against the synthesized netlists. The top is read with the
# partition's netlist below it, so that the whole design is timed.
define corr_sdc_check
	$(call sdc_check,sfs_corr,$(1),$(2),$(CORR_NETLIST),$(CORR_SYNTH)/sdc_$(1)_$(2).log)

endef

$(CORR_SYNTH)/sdc.ok: $(CORR_NETLIST) $(CORR_SDC) $(call src,tools/sdc_check.tcl)
	$(foreach mode,func shift,$(foreach context,$(CONTEXTS),$(call corr_sdc_check,$(mode),$(context))))
	touch $@

$(TOP_SYNTH)/sdc.ok: $(CORR_NETLIST) $(TOP_NETLIST) $(TOP_SDC) $(call src,tools/sdc_check.tcl)
	$(call sdc_check,sfs_top,func,-,$(CORR_NETLIST) $(TOP_NETLIST),$(TOP_SYNTH)/sdc_func.log)
	$(call sdc_check,sfs_top,shift,-,$(CORR_NETLIST) $(TOP_NETLIST),$(TOP_SYNTH)/sdc_shift.log)
	touch $@

# HYPOTHESES PER PARTITION
# Both levels are synthesized from scratch copies of the package with HYP_PER_PART at 3, 2 and 1.
SWEEP := 3 2 1

synth-sweep: build/f1/counts.txt

.PRECIOUS: build/f1/hyp%/sfs_pkg.sv
build/f1/hyp%/sfs_pkg.sv: rtl/sfs_pkg.sv
	mkdir -p $(@D)
	sed 's/\(localparam int HYP_PER_PART *= *\)[0-9]*;/\1$*;/' $< > $@
	grep -q 'localparam int HYP_PER_PART *= *$*;' $@

build/f1/hyp%/sfs_corr/sfs_corr.v: build/f1/hyp%/sfs_pkg.sv $(call src,designs/sfs_corr.json) $(call src,$(RTL)) $(CORR_SDC) $(SYNTH_DEPS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,sfs_corr,$(@D),$<,$(SYNTH_CONTEXT))

build/f1/hyp%/sfs_top/sfs_top.v: build/f1/hyp%/sfs_pkg.sv $(call src,design.json) $(call src,$(RTL)) $(TOP_SDC) $(SYNTH_DEPS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,sfs_top,$(@D),$<,-)

build/f1/counts.txt: $(foreach n,$(SWEEP),build/f1/hyp$(n)/sfs_corr/sfs_corr.v build/f1/hyp$(n)/sfs_top/sfs_top.v) $(call src,tools/synth_counts.tcl)
	$(call synth_counts,$@,$(foreach n,$(SWEEP),hyp$(n) build/f1/hyp$(n)/sfs_corr build/f1/hyp$(n)/sfs_top))

# EQUIVALENCE
# EQ_SCAN=1 compares in functional mode, without scan_out, as a netlist with stitched chains needs.
EQ_SCAN ?= 0

equivalence: equivalence-corr equivalence-top
equivalence-corr: build/sfs_corr/equivalence/pass
equivalence-top: build/sfs_top/equivalence/pass

define prove
	rm -rf $(@D) && mkdir -p $(@D)
	$(call eq_prepare,$(1),build/$(1)/synth,$<,$(@D),$(EQ_SCAN))
	$(call equivalence,$(@D))
	touch $@
endef

build/sfs_corr/equivalence/pass: $(CORR_NETLIST) $(call src,tools/eq_prepare.tcl)
	$(call prove,sfs_corr)

build/sfs_top/equivalence/pass: $(TOP_NETLIST) $(call src,tools/eq_prepare.tcl)
	$(call prove,sfs_top)

# EQUIVALENCE OF THE ROUTED NETLISTS
# The last netlist of each level's flow, with its stitched chains, is compared in functional mode.
equivalence-final: equivalence-final-corr equivalence-final-top
equivalence-final-corr: build/sfs_corr/equivalence-final/pass
equivalence-final-top: build/sfs_top/equivalence-final/pass

define prove_final
	rm -rf $(@D) && mkdir -p $(@D)
	$(call eq_prepare,$(1),build/$(1)/synth,$<,$(@D),1)
	$(call equivalence,$(@D))
	touch $@
endef

build/sfs_corr/equivalence-final/pass: build/sfs_corr/final/sfs_corr.v $(call src,tools/eq_prepare.tcl)
	$(call prove_final,sfs_corr)

build/sfs_top/equivalence-final/pass: build/sfs_top/views/sfs_top.v $(call src,tools/eq_prepare.tcl)
	$(call prove_final,sfs_top)

# ROUTED LEVELS
# Both levels through detailed routing, then the sign-off command's layout and timing groups on each.
routed: corr-backend corr-views top-backend $(BENCH_TB)

signoff-routed: routed
	$(SIGNOFF) run signoff/sfs_corr.toml -D context=ne -j $(SIGNOFF_JOBS) \
	  --only slack,electrical,clocks,placement,macros,grid,routing,antenna --out build/signoff/sfs_corr-ne.routed
	$(MAKE) signoff-top-backend

# HAND-OFF CONSTRAINTS
# Sign-off's slack group on each level and placed context extracts the parasitics that the hand-off carries and
# gives the figures that the stand-alone constraints must reproduce. A port budget's reference pin is the register
# nearest the mean clock arrival at one corner, so every mode, context and corner gets its own file. The export runs
# in OpenROAD, as sign-off's timing sessions do, so that the arrival helper picks the same pin.
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
corner_name = $(patsubst $(1):%,%,$(filter $(1):%,$(CORNER_NAMES)))
slack_run = build/signoff/$(if $(1),sfs_corr-$(1),sfs_top)-slack

build/signoff/sfs_top-slack/report.json: build/sfs_top/final/sfs_top.def build/sfs_top/final/sfs_top.gds \
  $(CORR_VIEWS) $(call src,signoff/sfs_top.toml) $(TOP_SDC)
	$(SIGNOFF) run signoff/sfs_top.toml $(TOP_VARS) --only slack -j $(SIGNOFF_JOBS) --out $(@D)

build/signoff/sfs_corr-%-slack/report.json: build/sfs_corr/final/sfs_corr.def build/sfs_corr/final/sfs_corr.gds \
  $(call src,signoff/sfs_corr.toml) $(CORR_SDC)
	$(SIGNOFF) run signoff/sfs_corr.toml -D context=$* --only slack -j $(SIGNOFF_JOBS) --out $(@D)

# Each file has a label LEVEL:MODE:CONTEXT:CORNER, with - for the top's context, and is named by its words.
TOP_SDC_LABELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sfs_top:$(mode):-:$(corner)))
CORR_SDC_LABELS := $(foreach mode,$(HANDOFF_MODES),$(foreach context,$(CONTEXTS),$(foreach corner,$(HANDOFF_CORNERS),\
  sfs_corr:$(mode):$(context):$(corner))))
SDC_LABELS := $(TOP_SDC_LABELS) $(CORR_SDC_LABELS)
label_part = $(patsubst -,,$(word $(2),$(subst :, ,$(1))))
label_name = $(subst :,_,$(subst :-:,:,$(1)))
sdc_file = build/$(call label_part,$(1),1)/sdc/$(call label_name,$(1)).sdc
level_netlist = $(if $(filter sfs_top,$(1)),build/sfs_top/views/sfs_top.v,build/sfs_corr/final/sfs_corr.v)
level_sdc = $(if $(filter sfs_top,$(1)),$(TOP_SDC),$(CORR_SDC))

# $(call export_sdc_rule,LABEL)
define export_sdc_rule
$(call sdc_file,$(1)): $(call level_netlist,$(call label_part,$(1),1)) $(call slack_run,$(call label_part,$(1),3))/report.json \
  $(call level_sdc,$(call label_part,$(1),1)) $(call src,scripts/export_sdc.tcl)
	mkdir -p $$(@D)
	LEVEL=$(call label_part,$(1),1) BUILD_DIR=$(BUILD) THREADS=1 MODE=$(call label_part,$(1),2) \
	  CONTEXT=$(call label_part,$(1),3) CORNER=$(call label_part,$(1),4) NETLIST=$(call level_netlist,$(call label_part,$(1),1)) \
	  SPEF=$(call slack_run,$(call label_part,$(1),3))/parasitics/$(call corner_name,$(call label_part,$(1),4)).spef SDC_OUT=$$@ \
	  $(OPENROAD) -no_init -exit scripts/export_sdc.tcl > $$(@:.sdc=.log) 2>&1 || { tail -n 20 $$(@:.sdc=.log); exit 1; }

endef
$(foreach label,$(SDC_LABELS),$(eval $(call export_sdc_rule,$(label))))

HANDOFF_SDC := $(foreach label,$(SDC_LABELS),$(call sdc_file,$(label)))
.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDC)

# $(call handoff_sdc_check,LABEL) times one stand-alone file in a fresh session that reads only the hand-off, and
# fails when a worst slack is missing or differs from sign-off's.
HANDOFF_CHECKS := build/checks/handoff_sdc
handoff_sdc_check = mkdir -p $(HANDOFF_CHECKS) && HANDOFF=$(HANDOFF) LEVEL=$(call label_part,$(1),1) \
  MODE=$(call label_part,$(1),2) CONTEXT=$(call label_part,$(1),3) CORNER=$(call label_part,$(1),4) \
  SIGNOFF_REPORT=$(call slack_run,$(call label_part,$(1),3))/report.json \
  sta -no_splash -no_init -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECKS)/$(call label_name,$(1)).log 2>&1; \
  code=$$?; grep -E '^(PASS|FAIL|     )' $(HANDOFF_CHECKS)/$(call label_name,$(1)).log; test $$code -eq 0

# HAND-OFF VIEWS
# Both levels' GDS, netlists, parasitics and constraints with their budgets, the partition's abstract and timing
# views, the H-tree script with its tap-arrival reports, and the flat timing reports of the own checks, which run
# first so that they read the layouts and parasitics handed off. The parasitics are sign-off's extraction at each
# corner. Each
# level carries the project's SDC, whose comments give the budgets and the reasons for the exceptions, and in sdc/
# the stand-alone files, which are then timed against sign-off's figures.
HANDOFF := build/handoff
handoff: routed $(HANDOFF_SDC)
	$(MAKE) checks FLAT_FROM=signoff FLAT_TOP_RUN=$(call slack_run,) FLAT_CORR_RUN=$(call slack_run,$(SYNTH_CONTEXT))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sfs_corr/constraints $(HANDOFF)/sfs_corr/sdc $(HANDOFF)/sfs_top/constraints $(HANDOFF)/sfs_top/sdc \
	  $(HANDOFF)/clock $(HANDOFF)/flat_timing
	cp build/sfs_corr/views/sfs_corr.gds build/sfs_corr/views/sfs_corr.lef build/sfs_corr/views/sfs_corr.v \
	  build/sfs_corr/views/sfs_corr_*.lib $(HANDOFF)/sfs_corr/
	cp constraints/sfs_corr*.sdc constraints/sfs_settings.sdc $(HANDOFF)/sfs_corr/constraints/
	cp build/sfs_corr/sdc/*.sdc $(HANDOFF)/sfs_corr/sdc/
	cp build/sfs_top/final/sfs_top.gds build/sfs_top/views/sfs_top.v $(HANDOFF)/sfs_top/
	cp constraints/sfs_top*.sdc constraints/sfs_settings.sdc $(HANDOFF)/sfs_top/constraints/
	cp build/sfs_top/sdc/*.sdc $(HANDOFF)/sfs_top/sdc/
	$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(call slack_run,$(SYNTH_CONTEXT))/parasitics/$(call corner_name,$(corner)).spef $(HANDOFF)/sfs_corr/sfs_corr_$(corner).spef && \
	  cp $(call slack_run,)/parasitics/$(call corner_name,$(corner)).spef $(HANDOFF)/sfs_top/sfs_top_$(corner).spef &&) true
	cp flow/htree.tcl $(foreach corner,$(CORNERS),build/sfs_top/finish/clock_$(corner).rpt build/checks/taps_$(corner).log) \
	  $(HANDOFF)/clock/
	cp build/checks/flat_*.rpt build/checks/flat_*.log $(HANDOFF)/flat_timing/
	status=0; $(foreach label,$(SDC_LABELS),{ $(call handoff_sdc_check,$(label)); } || status=1;) exit $$status

# WHOLE SIGN-OFF
# Every level from a clean build to its GDS, then the whole sign-off: the partition in its four placed contexts
# side by side, with the simulations, the equivalence of the routed netlists and the antenna check beside them,
# then the top, whose levels check reads the partition's runs, then the own checks on the parasitics that those
# runs extracted, three at a time. Each sign-off run's output goes to a log beside its folder, and its verdict
# line is printed at the end.
# A failure does not stop the later runs, and the target fails at the end if any run failed.
# SIGNOFF_RECORD=--record writes the runs' main figures to runs/signoff.csv, to be committed after a change
# that moves them. The contexts start a minute apart, so that no two runs write the record at once.
SIGNOFF_RECORD :=
CONTEXT_JOBS := 3
TOP_JOBS := 8
OWN_SIGNOFF_CHECKS := checks fill-timing liberty-timing chain-hops strobe-repeater

# $(call signoff_runs,EXTRA FLAGS,SUFFIX,OTHER WORK) runs the partition in each context side by side, with the
# other work beside them, then the top, whose levels check reads the partition's runs.
define signoff_runs
	mkdir -p build/signoff; status=0; pids=""; \
	for context in $(CONTEXTS); do \
	  $(SIGNOFF) run signoff/sfs_corr.toml -D context=$$context -j $(CONTEXT_JOBS) $(1) \
	    --out build/signoff/sfs_corr-$$context$(2) > build/signoff/sfs_corr-$$context$(2).log 2>&1 & pids="$$pids $$!"; \
	  sleep 60; \
	done; \
	$(3) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(SIGNOFF) run signoff/sfs_top.toml $(TOP_VARS) -j $(TOP_JOBS) $(1) --out build/signoff/sfs_top$(2) \
	  > build/signoff/sfs_top$(2).log 2>&1 || status=1; \
	for log in $(foreach context,$(CONTEXTS),build/signoff/sfs_corr-$(context)$(2).log) build/signoff/sfs_top$(2).log; do \
	  echo "$$log: $$(grep -E '^SIGNOFF ' $$log | tail -n 1)"; \
	done;
endef

signoff: routed $(BENCH_TB)
	$(call signoff_runs,$(SIGNOFF_RECORD),,{ $(MAKE) -k -j 2 sim equivalence-final check-antennas \
	  > build/signoff/own_layout_checks.log 2>&1 || status=1; };) \
	tail -n 5 build/signoff/own_layout_checks.log; \
	$(MAKE) -k -j 3 $(OWN_SIGNOFF_CHECKS) FLAT_FROM=signoff || status=1; \
	exit $$status

# RELEASE BARS
# The release runs of every level and context, after the whole sign-off.
release: routed $(BENCH_TB)
	$(call signoff_runs,--release,.release,) \
	exit $$status

# SIGN-OFF CHECKS
bench: $(BENCH_TB)
	$(SIGNOFF) run signoff/sfs_top.toml $(TOP_VARS) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/sfs_top.bench
	$(SIGNOFF) run signoff/sfs_corr.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/sfs_corr.bench

early: $(CORR_DEF) $(TOP_DEF)
	for context in $(CONTEXTS); do \
	  $(SIGNOFF) run signoff/sfs_corr.toml -D context=$$context --early $(CORR_DEF) \
	    --out build/signoff/sfs_corr-$$context.early || exit 1; \
	done
	$(SIGNOFF) run signoff/sfs_top.toml $(TOP_VARS) --early $(TOP_DEF) --out build/signoff/sfs_top.early

check-floorplan: $(CORR_DEF) $(TOP_DEF)
	$(FLOORPLAN_CHECK)

# CI
# The order follows the cost of a failure: the bench first, then synthesis with its constraint checks, placement, the
# floorplan check, the early sign-off and the equivalence proofs.
ci:
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) equivalence
