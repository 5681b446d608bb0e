# REVISION B
# Revision A's RTL, testbench, model and scripts stay as they are. Revision B's sources are copies with the
# patches of this folder applied, laid out as the project is, so that the synthesis and equivalence scripts run
# in the copy unchanged. Sign-off reads a second copy of the design description whose paths name the copies,
# since it reads paths from the project's root.
REVB := $(BUILD)/revb
REVB_SRC := $(REVB)/src
REVB_TOP := $(REVB)/sfs_top
REVB_PATCHES := $(sort $(wildcard eco/*.patch))
REVB_COPIED := design.json $(RTL) tb/sfs_tb.sv $(wildcard model/*.py) $(wildcard constraints/*.sdc) \
  tools/synth.tcl tools/eq_prepare.tcl

$(REVB_SRC)/design.json: $(call src,$(REVB_COPIED) $(REVB_PATCHES) eco/eco.mk)
	rm -rf $(REVB_SRC) && mkdir -p $(REVB_SRC)/tools
	cp -r design.json rtl tb model constraints $(REVB_SRC)/
	cp tools/synth.tcl tools/eq_prepare.tcl $(REVB_SRC)/tools/
	$(foreach patch,$(REVB_PATCHES),patch -p1 --no-backup-if-mismatch -d $(REVB_SRC) < $(patch) &&) true

$(REVB)/design.json: $(REVB_SRC)/design.json
	sed -E 's#"(rtl|tb|model)/#"$(REVB_SRC)/\1/#' $< > $@

.PHONY: revb-sources
revb-sources: $(REVB)/design.json

# SYNTHESIS
# The patched RTL, synthesized as revision A's was: the reference of the equivalence checks.
$(REVB_TOP)/synth/sfs_top.v: $(REVB_SRC)/design.json $(SYNTH_DEPS)
	rm -rf $(@D) && mkdir -p $(@D)
	cd $(REVB_SRC) && $(call synthesize,sfs_top,$(abspath $(@D)),rtl/sfs_pkg.sv,-)

# ECO STAGE
# The change through the spare cells of revision A's routed top, then the GDS and its fill as revision A's are
# made. The partition is revision A's, reached through a link.
REVB_ECO_OUTPUTS := $(REVB_TOP)/eco/sfs_top.odb $(REVB_TOP)/eco/spares_used.txt $(REVB_TOP)/eco/new_pins.txt \
  $(REVB_TOP)/final/sfs_top.odb \
  $(REVB_TOP)/final/sfs_top.def $(REVB_TOP)/final/sfs_top_fill_nets.txt $(REVB_TOP)/views/sfs_top.v \
  $(REVB_TOP)/views/sfs_top.spef
$(REVB_ECO_OUTPUTS): THREADS = $(TOP_THREADS)
$(REVB_ECO_OUTPUTS): PNR_THREADS = $(TOP_THREADS)

$(REVB_ECO_OUTPUTS) &: $(TOP)/final/sfs_top.odb $(TOP)/final/sfs_top_fill_nets.txt $(CORR_VIEWS) \
    $(call src,flow/eco_top.tcl $(wildcard tools/hooks/eco_top_*.tcl)) $(TOP_BACKEND_COMMON)
	rm -rf $(REVB_TOP)/eco $(REVB_TOP)/final $(REVB_TOP)/views && mkdir -p $(REVB_TOP)/eco
	$(call pnr,sfs_top,eco_top,$(REVB_TOP)/eco/eco.log,REVISION_DIR=$(REVB))

$(REVB)/sfs_corr:
	mkdir -p $(REVB) && ln -sfn ../sfs_corr $@

$(REVB_TOP)/place:
	mkdir -p $(REVB_TOP) && ln -sfn ../../sfs_top/place $@

$(REVB_TOP)/final/sfs_top.gds: $(REVB_TOP)/final/sfs_top.def $(REVB_TOP)/final/sfs_top_fill_nets.txt $(CORR_GDS) \
    $(CORR)/abstract/sfs_corr.lef $(call src,flow/gds_top.py flow/fill.py flow/settings.tcl) | $(REVB)/sfs_corr
	BUILD_DIR=$(REVB) CORR_GDS=$(CORR_GDS) $(KLAYOUT) -zz -r flow/gds_top.py > $(@D)/gds.log 2>&1 \
	  || { tail -n 20 $(@D)/gds.log; exit 1; }
	LEVEL=sfs_top BUILD_DIR=$(REVB) FLOW_SETTINGS=flow/settings.tcl $(KLAYOUT) -zz -r flow/fill.py > $(@D)/fill.log 2>&1 \
	  || { tail -n 20 $(@D)/fill.log; rm -f $@; exit 1; }

.PHONY: revb eco-top
eco-top: $(REVB_ECO_OUTPUTS)
revb: $(REVB)/design.json $(REVB_TOP)/synth/sfs_top.v $(REVB_ECO_OUTPUTS) $(REVB_TOP)/final/sfs_top.gds | $(REVB_TOP)/place

# EQUIVALENCE
# The ECO's netlist, with its stitched chains, against the patched RTL, in the copy's folder.
equivalence-revb: $(REVB_TOP)/equivalence-final/pass

$(REVB_TOP)/equivalence-final/pass: $(REVB_TOP)/views/sfs_top.v $(REVB_TOP)/synth/sfs_top.v
	rm -rf $(@D) && mkdir -p $(@D)
	cd $(REVB_SRC) && $(call eq_prepare,sfs_top,$(abspath $(REVB_TOP)/synth),$(abspath $<),$(abspath $(@D)),1)
	$(call equivalence,$(@D))
	touch $@

# SIMULATIONS
# Scan shift through all twenty chains with revision B's top netlist, and the four-state reset check on the
# patched RTL and on revision B's routed netlist.
REVB_SIM := $(REVB)/sim
REVB_SCAN_NETLISTS := $(SCAN_DIR)/sfs_corr.v $(REVB_SIM)/scan/sfs_top.v

$(REVB_SIM)/scan/sfs_top.v: $(REVB_TOP)/final/sfs_top.odb $(call src,tests/scan/netlist.tcl)
	mkdir -p $(@D)
	$(call write_netlist,$<,$@,$(@D)/sfs_top_netlist.log)

$(REVB_SIM)/scan/chains.svh $(REVB_SIM)/scan/chains.rpt &: $(REVB_SCAN_NETLISTS) $(call src,tests/scan/chains.tcl)
	rm -f $(REVB_SIM)/scan/chains.svh $(REVB_SIM)/scan/chains.rpt
	tclsh tests/scan/chains.tcl $(REVB_SCAN_NETLISTS) $(REVB_SIM)/scan/chains.svh $(REVB_SIM)/scan/chains.rpt

$(REVB_SIM)/scan/pass: $(REVB_SIM)/scan/chains.svh $(REVB_SCAN_NETLISTS) $(call src,tests/scan/scan_tb.sv)
	rm -f $@
	$(call simulate,sfs_scan_tb,tests/scan/scan_tb.sv $(REVB_SCAN_NETLISTS) $(CELL_MODELS),$(REVB_SIM)/scan,$(REVB_SIM)/scan/scan.log)
	grep -q '^SCAN SHIFT PASS' $(REVB_SIM)/scan/scan.log
	touch $@

REVB_RESET_RTL = $(REVB_SRC)/rtl/sfs_pkg.sv $(filter-out $(REVB_SRC)/rtl/sfs_pkg.sv,$(wildcard $(REVB_SRC)/rtl/*.sv))

# $(call revb_reset_run,NAME,FILES)
define revb_reset_run
	mkdir -p $(REVB_SIM)/reset
	rm -f $(REVB_SIM)/reset/$(1).pass
	$(call simulate,sfs_reset_tb,tests/reset/reset_tb.sv $(2) $(CELL_MODELS) +case=$(RESET_CASE),,$(REVB_SIM)/reset/$(1).log)
	grep -q '^RESET CHECK PASS' $(REVB_SIM)/reset/$(1).log
	touch $(REVB_SIM)/reset/$(1).pass
endef

$(REVB_SIM)/reset/rtl.pass: $(REVB_SRC)/design.json $(call src,tests/reset/reset_tb.sv)
	$(call revb_reset_run,rtl,$(REVB_RESET_RTL))

$(REVB_SIM)/reset/final.pass: $(CORR)/final/sfs_corr.v $(REVB_TOP)/views/sfs_top.v $(call src,tests/reset/reset_tb.sv)
	$(call revb_reset_run,final,$(CORR)/final/sfs_corr.v $(REVB_TOP)/views/sfs_top.v)

.PHONY: sim-revb equivalence-revb
sim-revb: $(REVB_SIM)/scan/pass $(REVB_SIM)/reset/rtl.pass $(REVB_SIM)/reset/final.pass

# SIGN-OFF
# Revision B's top has a configuration of its own with the locked limits, the [frozen] table against revision
# A's routed top and the ECO's own goals. Its run goes where the own checks of BUILD=$(REVB) look for the top's,
# beside links to the partition's runs in their four contexts.
REVB_SIGNOFF := $(REVB)/signoff
REVB_SIGNOFF_CONFIG := signoff/sfs_top_revb.toml

.PHONY: revb-signoff-links
revb-signoff-links:
	mkdir -p $(REVB_SIGNOFF)
	$(foreach context,$(CONTEXTS),ln -sfn ../../signoff/sfs_corr-$(context) $(REVB_SIGNOFF)/sfs_corr-$(context) &&) true

# $(call revb_signoff,EXTRA FLAGS,SUFFIX)
revb_signoff = $(SIGNOFF) run $(REVB_SIGNOFF_CONFIG) $(TOP_VARS) -j $(REVB_JOBS) $(1) --out $(REVB_SIGNOFF)/sfs_top$(2) \
  > $(REVB_SIGNOFF)/sfs_top$(2).log 2>&1

# OWN CHECKS
# The own checks of the top on revision B's build, which holds revision A's partition through links, with the
# strict antenna deck on revision B's GDS. The reserve check takes the ECO's list of the spare cells that it used.
REVB_OWN_CHECKS := checks fill-timing liberty-timing chain-hops strobe-repeater check-antennas

.PHONY: checks-revb eco-paths
checks-revb: revb-signoff-links | $(REVB)/sfs_corr $(REVB_TOP)/place
	$(MAKE) -k -j 3 $(REVB_OWN_CHECKS) eco-paths BUILD=$(REVB) FLAT_FROM=signoff \
	  TOP_SPARES_USED=$(abspath $(REVB_TOP)/eco/spares_used.txt)

# NEW PATHS
# Every pin that the change drives or reads, timed in both modes at the slow and fast corners on sign-off's
# parasitics of revision B's top. Each run also repeats sign-off's worst slack. Run with BUILD=$(REVB), as
# checks-revb does.
ECO_PATH_RUNS := func-slow func-fast shift-slow shift-fast
eco_path_run = $(call fill_step,$(BUILD)/checks/eco_paths/$(1).log,LEVEL=sfs_top BUILD_DIR=$(BUILD) THREADS=4 \
  MODE=$(word 1,$(subst -, ,$(1))) CORNER=$(word 2,$(subst -, ,$(1))) DEF=$(BUILD)/sfs_top/final/sfs_top.def \
  SPEF='$(BUILD)/signoff/sfs_top/parasitics/{corner_name}.spef' SIGNOFF_REPORT=$(BUILD)/signoff/sfs_top/report.json \
  PINS=$(BUILD)/sfs_top/eco/new_pins.txt $(OPENROAD) -no_init -exit -threads 4 scripts/level_timing.tcl)

eco-paths:
	status=0; $(foreach run,$(ECO_PATH_RUNS),{ $(call eco_path_run,$(run)); } || status=1;) exit $$status

# CI
# The revision B bench on the patched sources, the ECO stage on the routed top, and its netlist proved equal to
# the patched RTL.
.PHONY: eco bench-revb
bench-revb: $(REVB)/design.json
	$(SIGNOFF) run $(REVB_SIGNOFF_CONFIG) $(TOP_VARS) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(REVB_SIGNOFF)/sfs_top.bench

eco: bench-revb eco-top equivalence-revb

# HAND-OFF
# Revision B's top beside revision A's: its GDS, netlist and sign-off's parasitics, the same constraints, and
# stand-alone constraints for each mode and corner that a fresh session must time to sign-off's slacks, as
# revision A's are. The partition is revision A's, read from the hand-off beside it.
REVB_HANDOFF = $(HANDOFF)/revb
REVB_SLACK := $(REVB_SIGNOFF)/sfs_top-slack
REVB_SDC_LABELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner)))

$(REVB_SLACK)/report.json: $(REVB_TOP)/final/sfs_top.def $(REVB_TOP)/final/sfs_top.gds $(REVB)/design.json \
  $(call src,$(REVB_SIGNOFF_CONFIG)) $(TOP_SDC)
	$(SIGNOFF) run $(REVB_SIGNOFF_CONFIG) $(TOP_VARS) --only slack -j $(SIGNOFF_JOBS) --out $(@D)

# $(call revb_sdc_export,MODE:CORNER) and $(call revb_sdc_check,MODE:CORNER)
revb_label = sfs_top_$(subst :,_,$(1))
revb_sdc_export = LEVEL=sfs_top BUILD_DIR=$(REVB) THREADS=1 MODE=$(word 1,$(subst :, ,$(1))) CONTEXT=- \
  CORNER=$(word 2,$(subst :, ,$(1))) NETLIST=$(REVB_TOP)/views/sfs_top.v \
  SPEF=$(REVB_SLACK)/parasitics/$(call corner_name,$(word 2,$(subst :, ,$(1)))).spef \
  SDC_OUT=$(REVB_HANDOFF)/sfs_top/sdc/$(call revb_label,$(1)).sdc \
  $(OPENROAD) -no_init -exit scripts/export_sdc.tcl > $(REVB_HANDOFF)/sfs_top/sdc/$(call revb_label,$(1)).log 2>&1 \
  || { tail -n 20 $(REVB_HANDOFF)/sfs_top/sdc/$(call revb_label,$(1)).log; exit 1; }
revb_sdc_check = mkdir -p $(REVB)/checks/handoff_sdc && HANDOFF=$(REVB_HANDOFF) LEVEL=sfs_top RUN_NAME=sfs_top_revb \
  MODE=$(word 1,$(subst :, ,$(1))) CORNER=$(word 2,$(subst :, ,$(1))) SIGNOFF_REPORT=$(REVB_SLACK)/report.json \
  sta -no_splash -no_init -exit scripts/check_handoff_sdc.tcl > $(REVB)/checks/handoff_sdc/$(call revb_label,$(1)).log 2>&1; \
  code=$$?; grep -E '^(PASS|FAIL|     )' $(REVB)/checks/handoff_sdc/$(call revb_label,$(1)).log; test $$code -eq 0

.PHONY: handoff-revb
handoff-revb: $(REVB_SLACK)/report.json | $(REVB)/sfs_corr $(REVB_TOP)/place
	$(MAKE) revb-signoff-links
	$(MAKE) -k -j 3 checks BUILD=$(REVB) FLAT_FROM=signoff FLAT_TOP_RUN=$(REVB_SLACK) FLAT_CORR_RUN=$(call slack_run,$(SYNTH_CONTEXT)) \
	  TOP_SPARES_USED=$(abspath $(REVB_TOP)/eco/spares_used.txt)
	rm -rf $(REVB_HANDOFF)
	mkdir -p $(REVB_HANDOFF)/sfs_top/constraints $(REVB_HANDOFF)/sfs_top/sdc $(REVB_HANDOFF)/flat_timing
	ln -s ../sfs_corr $(REVB_HANDOFF)/sfs_corr
	cp $(REVB_TOP)/final/sfs_top.gds $(REVB_TOP)/views/sfs_top.v $(REVB_HANDOFF)/sfs_top/
	cp constraints/sfs_top*.sdc constraints/sfs_settings.sdc $(REVB_HANDOFF)/sfs_top/constraints/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(REVB_SLACK)/parasitics/$(call corner_name,$(corner)).spef \
	  $(REVB_HANDOFF)/sfs_top/sfs_top_$(corner).spef &&) true
	cp $(REVB)/checks/flat_*.rpt $(REVB)/checks/flat_*.log $(REVB_HANDOFF)/flat_timing/
	$(foreach label,$(REVB_SDC_LABELS),$(call revb_sdc_export,$(label)) &&) true
	status=0; $(foreach label,$(REVB_SDC_LABELS),{ $(call revb_sdc_check,$(label)); } || status=1;) exit $$status

# PICTURE
doc/images/sfs_top_revb_eco.png: $(REVB_TOP)/final/sfs_top.def $(CORR)/abstract/sfs_corr.lef $(call src,flow/eco_image.tcl)
	LEVEL=sfs_top BUILD_DIR=$(BUILD) DEF=$< CHANGED_NETS=$(REVB_TOP)/eco/changed_nets.txt IMAGE=$@ IMAGE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/eco_image.tcl > $(REVB_TOP)/eco/image.log 2>&1 \
	  || { tail -n 20 $(REVB_TOP)/eco/image.log; exit 1; }
