include flow/stamps.mk
include tools/tools.mk
include flow/flow.mk
include flow/top_backend.mk
include tests/sim.mk
include scripts/checks.mk
.DEFAULT_GOAL := all

SIGNOFF := signoff
SIGNOFF_JOBS := 4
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

.PHONY: handoff signoff equivalence-final equivalence-final-corr equivalence-final-top routed signoff-routed
.PHONY: all synth synth-corr synth-top synth-sweep equivalence equivalence-corr equivalence-top bench early check-floorplan ci

all: synth place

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
routed: corr-backend corr-views top-backend

signoff-routed: routed
	$(SIGNOFF) run signoff/sfs_corr.toml -D context=ne -j $(SIGNOFF_JOBS) \
	  --only slack,electrical,clocks,placement,macros,grid,routing,antenna --out build/signoff/sfs_corr-ne.routed
	$(MAKE) signoff-top-backend

# HAND-OFF VIEWS
# Both levels' GDS, netlists, parasitics and constraints with their budgets, the partition's abstract and timing
# views, the H-tree script with its tap-arrival reports, and the flat timing reports of the own checks, which run
# first so that they read the layouts handed off.
HANDOFF := build/handoff
handoff: routed checks
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sfs_corr/constraints $(HANDOFF)/sfs_top/constraints $(HANDOFF)/clock $(HANDOFF)/flat_timing
	cp build/sfs_corr/views/sfs_corr.gds build/sfs_corr/views/sfs_corr.lef build/sfs_corr/views/sfs_corr.v \
	  build/sfs_corr/views/sfs_corr_*.lib build/sfs_corr/views/sfs_corr_*.spef build/sfs_corr/views/sfs_corr.sdc \
	  $(HANDOFF)/sfs_corr/
	cp constraints/sfs_corr*.sdc constraints/sfs_settings.sdc $(HANDOFF)/sfs_corr/constraints/
	cp build/sfs_top/final/sfs_top.gds build/sfs_top/views/sfs_top.v build/sfs_top/views/sfs_top.spef $(HANDOFF)/sfs_top/
	cp constraints/sfs_top*.sdc constraints/sfs_settings.sdc $(HANDOFF)/sfs_top/constraints/
	cp flow/htree.tcl $(foreach corner,$(CORNERS),build/sfs_top/finish/clock_$(corner).rpt build/checks/taps_$(corner).log) \
	  $(HANDOFF)/clock/
	cp build/checks/flat_*.rpt build/checks/flat_*.log $(HANDOFF)/flat_timing/

# WHOLE SIGN-OFF
# Every level from a clean build to its GDS, one whole sign-off run at a time (the partition in each placed
# context), then the own checks and simulations.
# A failure does not stop the later runs, and the target fails at the end if any run failed.
signoff: routed
	status=0; \
	for context in $(CONTEXTS); do \
	  $(SIGNOFF) run signoff/sfs_corr.toml -D context=$$context -j 8 --out build/signoff/sfs_corr-$$context || status=1; \
	done; \
	$(SIGNOFF) run signoff/sfs_top.toml -j 8 --out build/signoff/sfs_top || status=1; \
	$(MAKE) -k checks check-antennas sim equivalence-final || status=1; \
	exit $$status

# SIGN-OFF CHECKS
bench:
	$(SIGNOFF) run signoff/sfs_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/sfs_top.bench
	$(SIGNOFF) run signoff/sfs_corr.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/sfs_corr.bench

early: $(CORR_DEF) $(TOP_DEF)
	for context in $(CONTEXTS); do \
	  $(SIGNOFF) run signoff/sfs_corr.toml -D context=$$context --early $(CORR_DEF) \
	    --out build/signoff/sfs_corr-$$context.early || exit 1; \
	done
	$(SIGNOFF) run signoff/sfs_top.toml --early $(TOP_DEF) --out build/signoff/sfs_top.early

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
