# SIMULATION CHECKS
SIM_DIR := build/sim

# The kit's primitives must come before its cells, which instantiate them without instance names.
KIT_VERILOG = $(KIT_REF)/sg13g2_stdcell/verilog
SRAM_VERILOG = $(KIT_REF)/sg13g2_sram/verilog
CELL_MODELS = $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
  $(addprefix $(SRAM_VERILOG)/,RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

.PHONY: sim scan-shift reset-check reset-check-rtl reset-check-netlist reset-check-final sim-faults

sim: scan-shift reset-check

# SCAN SHIFT
# The routed databases. SCAN_STAGE=place takes the placed ones, whose chains are stitched already.
SCAN_STAGE ?= final
SCAN_DIR := $(SIM_DIR)/scan-$(SCAN_STAGE)
SCAN_NETLISTS := $(SCAN_DIR)/sfs_corr.v $(SCAN_DIR)/sfs_top.v

scan-shift: $(SCAN_DIR)/pass

$(SCAN_DIR)/sfs_corr.v: build/sfs_corr/$(SCAN_STAGE)/sfs_corr.odb $(call src,tests/scan/netlist.tcl)
	mkdir -p $(@D)
	$(call write_netlist,$<,$@,$(@D)/sfs_corr_netlist.log)

$(SCAN_DIR)/sfs_top.v: build/sfs_top/$(SCAN_STAGE)/sfs_top.odb $(call src,tests/scan/netlist.tcl)
	mkdir -p $(@D)
	$(call write_netlist,$<,$@,$(@D)/sfs_top_netlist.log)

$(SCAN_DIR)/chains.svh $(SCAN_DIR)/chains.rpt &: $(SCAN_NETLISTS) $(call src,tests/scan/chains.tcl)
	rm -f $(SCAN_DIR)/chains.svh $(SCAN_DIR)/chains.rpt
	tclsh tests/scan/chains.tcl $(SCAN_NETLISTS) $(SCAN_DIR)/chains.svh $(SCAN_DIR)/chains.rpt

$(SCAN_DIR)/pass: $(SCAN_DIR)/chains.svh $(SCAN_NETLISTS) $(call src,tests/scan/scan_tb.sv)
	rm -f $@
	$(call simulate,sfs_scan_tb,tests/scan/scan_tb.sv $(SCAN_NETLISTS) $(CELL_MODELS),$(SCAN_DIR),$(SCAN_DIR)/scan.log)
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan.log
	touch $@

# FOUR-STATE RESET
RESET_DIR := $(SIM_DIR)/reset
RESET_CASE := tests/cases/part_ne
RESET_RTL = rtl/sfs_pkg.sv $(filter-out rtl/sfs_pkg.sv,$(wildcard rtl/*.sv))
RESET_NETLISTS := build/sfs_corr/synth/sfs_corr.v build/sfs_top/synth/sfs_top.v

reset-check: reset-check-rtl reset-check-netlist reset-check-final
reset-check-rtl: $(RESET_DIR)/rtl.pass
reset-check-netlist: $(RESET_DIR)/netlist.pass
reset-check-final: $(RESET_DIR)/final.pass

# $(call reset_run,NAME,FILES)
define reset_run
	mkdir -p $(RESET_DIR)
	rm -f $(RESET_DIR)/$(1).pass
	$(call simulate,sfs_reset_tb,tests/reset/reset_tb.sv $(2) $(CELL_MODELS) +case=$(RESET_CASE),,$(RESET_DIR)/$(1).log)
	grep -q '^RESET CHECK PASS' $(RESET_DIR)/$(1).log
	touch $(RESET_DIR)/$(1).pass
endef

$(RESET_DIR)/rtl.pass: $(call src,$(RESET_RTL)) $(call src,tests/reset/reset_tb.sv)
	$(call reset_run,rtl,$(RESET_RTL))

$(RESET_DIR)/netlist.pass: $(RESET_NETLISTS) $(call src,tests/reset/reset_tb.sv)
	$(call reset_run,netlist,$(RESET_NETLISTS))

# The routed netlists hold the clock trees, the repairs and the spare cells as well.
RESET_FINAL_NETLISTS := build/sfs_corr/final/sfs_corr.v build/sfs_top/views/sfs_top.v

$(RESET_DIR)/final.pass: $(RESET_FINAL_NETLISTS) $(call src,tests/reset/reset_tb.sv)
	$(call reset_run,final,$(RESET_FINAL_NETLISTS))

# BAD INPUTS
# Each check must fail on a broken copy: two chain elements swapped, a scan enable tied low, and a register
# of the record port that lost its reset.
FAULT_DIR := $(SIM_DIR)/faults

sim-faults: $(SCAN_NETLISTS)
	rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/swap $(FAULT_DIR)/enable $(FAULT_DIR)/rtl
	tclsh tests/scan/fault.tcl swap $(SCAN_DIR)/sfs_corr.v $(FAULT_DIR)/swap/sfs_corr.v
	! tclsh tests/scan/chains.tcl $(FAULT_DIR)/swap/sfs_corr.v $(SCAN_DIR)/sfs_top.v \
	  $(FAULT_DIR)/swap/chains.svh $(FAULT_DIR)/swap/chains.rpt > $(FAULT_DIR)/swap/chains.log 2>&1
	grep -m1 'scan flops on no chain\|ends at\|reached twice' $(FAULT_DIR)/swap/chains.log
	tclsh tests/scan/fault.tcl enable $(SCAN_DIR)/sfs_corr.v $(FAULT_DIR)/enable/sfs_corr.v
	tclsh tests/scan/chains.tcl $(FAULT_DIR)/enable/sfs_corr.v $(SCAN_DIR)/sfs_top.v \
	  $(FAULT_DIR)/enable/chains.svh $(FAULT_DIR)/enable/chains.rpt
	! $(call simulate,sfs_scan_tb,tests/scan/scan_tb.sv $(FAULT_DIR)/enable/sfs_corr.v $(SCAN_DIR)/sfs_top.v \
	  $(CELL_MODELS),$(FAULT_DIR)/enable,$(FAULT_DIR)/enable/scan.log)
	grep -m1 '^ERROR chain' $(FAULT_DIR)/enable/scan.log
	cp $(RESET_RTL) $(FAULT_DIR)/rtl/
	sed -i '0,/m_axis_tvalid <= 1.b0;/{//d}' $(FAULT_DIR)/rtl/sfs_record_out.sv
	! $(call simulate,sfs_reset_tb,tests/reset/reset_tb.sv $(patsubst rtl/%,$(FAULT_DIR)/rtl/%,$(RESET_RTL)) \
	  $(CELL_MODELS) +case=$(RESET_CASE),,$(FAULT_DIR)/rtl.log)
	grep -m1 'first unknown control output: m_axis_tvalid' $(FAULT_DIR)/rtl.log
