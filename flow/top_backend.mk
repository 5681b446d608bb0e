# TOP BACK END
# H-tree, the top's own trees, routing, ECO and fill cells, then the GDS with the partition's merged in, and the
# metal and Activ fill of the top's own area, with TopMetal2 over the whole die.
TOP_THREADS ?= 6
TOP_BACKEND_COMMON := $(FLOW_COMMON) $(call src,flow/backend.tcl flow/settings_top.tcl flow/backend_top.tcl)
CORR_GDS ?= $(CORR)/final/sfs_corr.gds
CORNERS := slow typ fast

TOP_BACKEND_OUTPUTS := $(foreach stage,htree cts route finish,$(TOP)/$(stage)/sfs_top.odb $(TOP)/$(stage)/sfs_top.def \
  $(foreach corner,$(CORNERS),$(TOP)/$(stage)/clock_$(corner).rpt)) \
  $(addprefix $(TOP)/final/sfs_top.,odb def gds) $(TOP)/route/sfs_top.spef $(addprefix $(TOP)/views/sfs_top.,v spef)
$(TOP_BACKEND_OUTPUTS): THREADS = $(TOP_THREADS)
$(TOP_BACKEND_OUTPUTS): PNR_THREADS = $(TOP_THREADS)

$(TOP)/htree/sfs_top.odb $(TOP)/htree/sfs_top.def &: $(TOP)/place/sfs_top.odb $(CORR_VIEWS) $(call src,flow/htree.tcl) $(TOP_BACKEND_COMMON)
	$(call stage,sfs_top,htree,htree)

$(TOP)/cts/sfs_top.odb $(TOP)/cts/sfs_top.def &: $(TOP)/htree/sfs_top.odb $(call src,flow/cts_top.tcl) $(TOP_BACKEND_COMMON) $(PLACE_TOP_SDC)
	$(call stage,sfs_top,cts_top,cts)

$(TOP)/route/sfs_top.odb $(TOP)/route/sfs_top.def $(TOP)/route/sfs_top.spef &: $(TOP)/cts/sfs_top.odb $(call src,flow/route_top.tcl) $(TOP_BACKEND_COMMON)
	$(call stage,sfs_top,route_top,route)

$(TOP)/finish/sfs_top.odb $(TOP)/final/sfs_top.def $(TOP)/final/sfs_top.odb $(TOP)/views/sfs_top.v $(TOP)/views/sfs_top.spef \
  $(TOP)/final/sfs_top_fill_nets.txt &: \
    $(TOP)/route/sfs_top.odb $(call src,flow/finish_top.tcl) $(TOP_BACKEND_COMMON)
	mkdir -p $(TOP)/finish && $(call pnr,sfs_top,finish_top,$(TOP)/finish/finish.log)

$(TOP)/final/sfs_top.gds: $(TOP)/final/sfs_top.def $(TOP)/final/sfs_top_fill_nets.txt $(CORR_GDS) $(CORR)/abstract/sfs_corr.lef $(call src,flow/gds_top.py flow/fill.py flow/settings.tcl)
	BUILD_DIR=$(BUILD) CORR_GDS=$(CORR_GDS) $(KLAYOUT) -zz -r flow/gds_top.py > $(@D)/gds.log 2>&1 \
	  || { tail -n 20 $(@D)/gds.log; exit 1; }
	LEVEL=sfs_top BUILD_DIR=$(BUILD) FLOW_SETTINGS=flow/settings.tcl $(KLAYOUT) -zz -r flow/fill.py > $(@D)/fill.log 2>&1 \
	  || { tail -n 20 $(@D)/fill.log; rm -f $@; exit 1; }

# CLOCK REPORTS
# One session a corner; routed stages are timed on their extraction.
define clock_report_rule
$(TOP)/$(1)/clock_$(2).rpt: $(TOP)/$(1)/sfs_top.odb $(call src,flow/clock_top.tcl) $(TOP_BACKEND_COMMON)
	$$(call pnr,sfs_top,clock_top,$(TOP)/$(1)/clock_$(2).log,STAGE=$(1) CORNER=$(2) $(3))

endef
$(foreach corner,$(CORNERS),$(eval $(call clock_report_rule,htree,$(corner),)))
$(foreach corner,$(CORNERS),$(eval $(call clock_report_rule,cts,$(corner),)))
$(foreach corner,$(CORNERS),$(eval $(call clock_report_rule,route,$(corner),SPEF=$(TOP)/route/sfs_top.spef)))
$(foreach corner,$(CORNERS),$(eval $(call clock_report_rule,finish,$(corner),SPEF=$(TOP)/views/sfs_top.spef)))

clock_reports = $(foreach corner,$(CORNERS),$(TOP)/$(1)/clock_$(corner).rpt)

.PHONY: top-backend htree-top cts-top route-top finish-top gds-top signoff-top-backend
htree-top: $(TOP)/htree/sfs_top.odb $(call clock_reports,htree)
cts-top: $(TOP)/cts/sfs_top.odb $(call clock_reports,cts)
route-top: $(TOP)/route/sfs_top.odb $(call clock_reports,route)
finish-top: $(TOP)/final/sfs_top.def $(call clock_reports,finish)
gds-top: $(TOP)/final/sfs_top.gds
top-backend: htree-top cts-top route-top finish-top gds-top

# SIGN-OFF OF THE ROUTED TOP
# The configuration reads the final layout and gives the partition the GDS that was merged in, so that LVS finds
# the partition's own clean run of that file.
TOP_SIGNOFF_CONFIG := signoff/sfs_top.toml

signoff-top-backend: $(TOP_SIGNOFF_CONFIG) $(TOP)/final/sfs_top.def
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) $(TOP_VARS) --only slack,electrical,clocks,placement,macros,grid,routing,antenna \
	  -j $(TOP_THREADS) --out $(BUILD)/signoff/sfs_top.backend
