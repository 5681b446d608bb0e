# PROGRAMS
# The make include in tools/ names the router (PNR) and may name a folder of hook scripts (FLOW_HOOKS).
# Without it OpenROAD runs the stages. Pictures and the floorplan check read DEF in OpenROAD.
BUILD ?= build
PNR ?= openroad -no_init -exit
OPENROAD ?= openroad
KLAYOUT ?= klayout
THREADS ?= 8
CONTEXT ?= ne

CORR := $(BUILD)/sfs_corr
TOP := $(BUILD)/sfs_top
FLOW_COMMON := $(call src,flow/common.tcl flow/settings.tcl)
PLACE_CORR_SDC := $(call src,$(addprefix constraints/,sfs_settings.sdc sfs_corr.sdc sfs_corr_func.sdc sfs_corr_shift.sdc sfs_corr_context.sdc))
PLACE_TOP_SDC := $(call src,$(addprefix constraints/,sfs_settings.sdc sfs_top.sdc sfs_top_func.sdc sfs_top_shift.sdc))
CORR_VIEWS := $(CORR)/abstract/sfs_corr.lef $(foreach corner,slow typ fast,$(CORR)/abstract/sfs_corr_$(corner).lib)

# $(call pnr,LEVEL,SCRIPT,LOG,ENVIRONMENT) and $(call stage,LEVEL,SCRIPT,LOG NAME,ENVIRONMENT)
pnr = LEVEL=$(1) BUILD_DIR=$(BUILD) THREADS=$(THREADS) CONTEXT=$(CONTEXT) $(4) \
  $(if $(FLOW_HOOKS),FLOW_HOOKS=$(FLOW_HOOKS)) $(PNR) -log $(3) flow/$(2).tcl
stage = mkdir -p $(dir $@) && $(call pnr,$(1),$(2),$(dir $@)$(3).log,$(4))

# PARTITION
$(CORR)/floorplan/sfs_corr.odb $(CORR)/floorplan/sfs_corr.def &: $(CORR)/synth/sfs_corr.v $(call src,flow/floorplan_corr.tcl) $(FLOW_COMMON)
	$(call stage,sfs_corr,floorplan_corr,floorplan)

$(CORR)/scan/sfs_corr.odb $(CORR)/scan/sfs_corr.def &: $(CORR)/floorplan/sfs_corr.odb $(call src,flow/scan.tcl) $(call src,flow/dft.tcl) $(call src,flow/spares.tcl) $(FLOW_COMMON)
	$(call stage,sfs_corr,scan,scan)

$(CORR)/pdn/sfs_corr.odb $(CORR)/pdn/sfs_corr.def &: $(CORR)/scan/sfs_corr.odb $(call src,flow/pdn.tcl) $(FLOW_COMMON)
	$(call stage,sfs_corr,pdn,pdn)

$(CORR)/place/sfs_corr.odb $(CORR)/place/sfs_corr.def &: $(CORR)/pdn/sfs_corr.odb $(call src,flow/place.tcl) $(call src,flow/dft.tcl) $(call src,flow/spares.tcl) $(FLOW_COMMON) $(PLACE_CORR_SDC)
	$(call stage,sfs_corr,place,place)

# PARTITION BACK END
# The top reads the views of ABSTRACT_SOURCE: final once the partition is routed, cts to start early.
ABSTRACT_SOURCE ?= final
BACKEND_COMMON := $(FLOW_COMMON) $(call src,flow/backend.tcl)
CORR_FINAL := $(CORR)/final
CORR_SPEF := $(foreach corner,slow typ fast,$(CORR_FINAL)/sfs_corr_$(corner).spef)
ABSTRACT_INPUTS := $(CORR)/$(ABSTRACT_SOURCE)/sfs_corr.odb $(if $(filter final,$(ABSTRACT_SOURCE)),$(CORR_SPEF))

$(CORR)/cts/sfs_corr.odb $(CORR)/cts/sfs_corr.def &: $(CORR)/place/sfs_corr.odb $(call src,flow/cts.tcl) $(BACKEND_COMMON) $(PLACE_CORR_SDC)
	$(call stage,sfs_corr,cts,cts)

$(CORR)/route/sfs_corr.odb $(CORR)/route/sfs_corr.def &: $(CORR)/cts/sfs_corr.odb $(call src,flow/route.tcl) $(BACKEND_COMMON) $(PLACE_CORR_SDC)
	$(call stage,sfs_corr,route,route)

$(CORR)/eco/sfs_corr.odb $(CORR)/eco/sfs_corr.def &: $(CORR)/route/sfs_corr.odb $(call src,flow/eco.tcl) $(BACKEND_COMMON) $(PLACE_CORR_SDC)
	$(call stage,sfs_corr,eco,eco)

# The finish stage fills and checks the partition and writes the hand-off files into final/.
$(CORR)/finish/sfs_corr.odb $(CORR_FINAL)/sfs_corr.odb $(CORR_FINAL)/sfs_corr.def $(CORR_FINAL)/sfs_corr.v \
  $(CORR_FINAL)/sfs_corr.sdc $(CORR_SPEF) $(CORR_FINAL)/sfs_corr_fill_nets.txt &: $(CORR)/eco/sfs_corr.odb $(call src,flow/finish.tcl) $(BACKEND_COMMON) $(PLACE_CORR_SDC)
	mkdir -p $(CORR)/finish && $(call pnr,sfs_corr,finish,$(CORR)/finish/finish.log)

# Metal and Activ fill go into the stream alone, after the merge, so that the database and its extraction stay
# as routed. The fill reads the finish stage's list of keep-out nets, which is written with the DEF.
$(CORR_FINAL)/sfs_corr.gds: $(CORR_FINAL)/sfs_corr.def $(CORR_FINAL)/sfs_corr_fill_nets.txt $(call src,flow/merge_gds.py flow/fill.py flow/settings.tcl)
	LEVEL=sfs_corr BUILD_DIR=$(BUILD) $(KLAYOUT) -zz -r flow/merge_gds.py > $(CORR_FINAL)/gds.log 2>&1 \
	  || { tail -n 20 $(CORR_FINAL)/gds.log; exit 1; }
	LEVEL=sfs_corr BUILD_DIR=$(BUILD) FLOW_SETTINGS=flow/settings.tcl $(KLAYOUT) -zz -r flow/fill.py > $(CORR_FINAL)/fill.log 2>&1 \
	  || { tail -n 20 $(CORR_FINAL)/fill.log; rm -f $@; exit 1; }

$(CORR)/abstract/sfs_corr.lef: $(ABSTRACT_INPUTS) $(call src,flow/abstract.tcl) $(BACKEND_COMMON)
	$(call stage,sfs_corr,abstract,lef,VIEW=lef ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))

$(CORR)/abstract/sfs_corr_%.lib: $(ABSTRACT_INPUTS) $(call src,flow/abstract.tcl) $(BACKEND_COMMON) $(PLACE_CORR_SDC)
	$(call stage,sfs_corr,abstract,$*,VIEW=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))

# Hand-off views of the routed partition, with the abstract that the top reads.
CORR_VIEW_FILES := sfs_corr.gds sfs_corr.def sfs_corr.v sfs_corr.sdc $(notdir $(CORR_SPEF))
$(CORR)/views/stamp: $(CORR_VIEWS) $(addprefix $(CORR_FINAL)/,$(CORR_VIEW_FILES))
	mkdir -p $(@D)
	cp $(CORR_VIEWS) $(addprefix $(CORR_FINAL)/,$(CORR_VIEW_FILES)) $(@D)/
	touch $@

.PHONY: corr-backend corr-views
corr-backend: $(CORR_FINAL)/sfs_corr.gds
corr-views: $(CORR)/views/stamp

# TOP
$(TOP)/floorplan/sfs_top.odb $(TOP)/floorplan/sfs_top.def &: $(TOP)/synth/sfs_top.v $(CORR_VIEWS) $(call src,flow/floorplan_top.tcl) $(call src,flow/sfs_top.pins) $(FLOW_COMMON)
	$(call stage,sfs_top,floorplan_top,floorplan)

$(TOP)/scan/sfs_top.odb $(TOP)/scan/sfs_top.def &: $(TOP)/floorplan/sfs_top.odb $(call src,flow/scan.tcl) $(call src,flow/dft.tcl) $(call src,flow/spares.tcl) $(FLOW_COMMON)
	$(call stage,sfs_top,scan,scan)

$(TOP)/pdn/sfs_top.odb $(TOP)/pdn/sfs_top.def &: $(TOP)/scan/sfs_top.odb $(call src,flow/pdn.tcl) $(FLOW_COMMON)
	$(call stage,sfs_top,pdn,pdn)

$(TOP)/place/sfs_top.odb $(TOP)/place/sfs_top.def &: $(TOP)/pdn/sfs_top.odb $(call src,flow/place.tcl) $(call src,flow/dft.tcl) $(call src,flow/spares.tcl) $(FLOW_COMMON) $(PLACE_TOP_SDC)
	$(call stage,sfs_top,place,place)

# TIMING AT PLACEMENT
# The partition is timed in each of its four contexts, the top in both modes.
.PHONY: place place-timing corr-timing top-timing abstract
place: $(CORR)/place/sfs_corr.odb $(TOP)/place/sfs_top.odb
abstract: $(CORR_VIEWS)
place-timing: corr-timing top-timing

corr-timing: $(CORR)/place/sfs_corr.odb $(call src,flow/timing.tcl) $(PLACE_CORR_SDC)
	for context in ne se sw nw; do \
	  $(call pnr,sfs_corr,timing,$(CORR)/place/timing_func_$$context.log,MODE=func CONTEXT=$$context) || exit 1; \
	done
	$(call pnr,sfs_corr,timing,$(CORR)/place/timing_shift_ne.log,MODE=shift CONTEXT=ne)

top-timing: $(TOP)/place/sfs_top.odb $(call src,flow/timing.tcl) $(PLACE_TOP_SDC) $(CORR_VIEWS)
	$(call pnr,sfs_top,timing,$(TOP)/place/timing_func.log,MODE=func)
	$(call pnr,sfs_top,timing,$(TOP)/place/timing_shift.log,MODE=shift)

# CHECKS AND PICTURES
.PHONY: report-area images
FLOORPLAN_CHECK = \
  LEVEL=sfs_corr BUILD_DIR=$(BUILD) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl && \
  LEVEL=sfs_top BUILD_DIR=$(BUILD) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

report-area: $(CORR)/place/sfs_corr.def $(TOP)/place/sfs_top.def
	LEVEL=sfs_corr BUILD_DIR=$(BUILD) $(OPENROAD) -no_init -exit scripts/report_area.tcl
	LEVEL=sfs_top BUILD_DIR=$(BUILD) $(OPENROAD) -no_init -exit scripts/report_area.tcl

images: doc/images/sfs_corr_place.png doc/images/sfs_top_place.png doc/images/sfs_corr_final.png doc/images/sfs_top_final.png \
  doc/images/sfs_corr_congestion.png doc/images/sfs_top_congestion.png

# $(call picture,LEVEL,WIDTH): the top's cells are drawn only at about 3 um a pixel.
picture = LEVEL=$(1) BUILD_DIR=$(BUILD) IMAGE=$(abspath $@) IMAGE_WIDTH=$(2) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -exit flow/images.tcl

doc/images/sfs_corr_place.png: $(CORR)/place/sfs_corr.def $(call src,flow/images.tcl)
	$(call picture,sfs_corr,480)

doc/images/sfs_top_place.png: $(TOP)/place/sfs_top.def $(CORR)/abstract/sfs_corr.lef $(call src,flow/images.tcl)
	$(call picture,sfs_top,960)

doc/images/sfs_corr_final.png: $(CORR)/final/sfs_corr.def $(call src,flow/images.tcl)
	STAGE=final $(call picture,sfs_corr,720)

doc/images/sfs_top_final.png: $(TOP)/final/sfs_top.def $(CORR)/abstract/sfs_corr.lef $(call src,flow/images.tcl)
	STAGE=final $(call picture,sfs_top,960)

doc/images/sfs_corr_congestion.png: $(CORR)/place/sfs_corr.def $(call src,flow/images.tcl)
	CONGESTION=1 $(call picture,sfs_corr,480)

doc/images/sfs_top_congestion.png: $(TOP)/place/sfs_top.def $(CORR)/abstract/sfs_corr.lef $(call src,flow/images.tcl)
	CONGESTION=1 $(call picture,sfs_top,960)
