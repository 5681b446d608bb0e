# PROGRAMS
GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# SYNTHESIS
# $(call synthesize,LEVEL,OUT,PACKAGE,CONTEXT) writes OUT/LEVEL.v with its reports, stages and reference. Any guess
# stops it, such as a constraint that matches nothing, but for the pin times of the top's partition instances
# (GUESS-236), which have no timing model before the partition is placed.
SYNTH_THREADS := 4
synthesize = $(GATESYN) --run-record $(2)/run.json --no-guess --allow GUESS-236 tools/synth.tcl $(1) $(2) $(3) $(4) $(SYNTH_THREADS) \
	> $(2)/synth.log 2>&1 || { tail -n 40 $(2)/synth.log; exit 1; }

# Cells, area and the scan-flop estimate of synthesized levels: $(call synth_counts,OUT_FILE,LABEL DIR ..)
synth_counts = tclsh tools/synth_counts.tcl $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(1) $(2)

# LAYOUT AND TIMING SESSIONS
# $(PNR) SCRIPT runs one stage script.
PNR_THREADS ?= 8
# Hooks that use the router's own commands, sourced by the stage scripts where they exist.
FLOW_HOOKS := tools/hooks
PNR = $(LAYPNR) -exit -no_init -threads $(PNR_THREADS)

# $(call sdc_check,LEVEL,MODE,CONTEXT,NETLISTS,LOG) reads the netlists with the level's SDC and fails on a
# query that matches nothing, an unconstrained endpoint or an unclocked register.
sdc_check = LEVEL=$(1) MODE=$(2) CONTEXT=$(3) NETLISTS="$(4)" KIT_REF=$(KIT_REF) \
	$(LAYPNR) --run-record $(5:.log=.json) --no-guess -exit -no_init -threads 4 tools/sdc_check.tcl \
	> $(5) 2>&1 || { tail -n 40 $(5); exit 1; }

# SIMULATION
SIM = $(POPPY) sim
SIM_THREADS := 4

# $(call simulate,TOP,FILES,INCLUDE_DIR,LOG) runs a bench in four states with the kit's untimed memory models.
# The simulator exits 1 on an error message or a failed assertion. A run past half an hour is stopped.
simulate = timeout 1800 $(SIM) +define+FUNCTIONAL -nospecify --threads $(SIM_THREADS) --seed 1 --top $(1) \
	$(if $(3),+incdir+$(3)) $(2) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }

# $(call write_netlist,DATABASE,NETLIST,LOG) writes the Verilog netlist of a placed or routed database.
write_netlist = DATABASE=$(1) NETLIST=$(2) $(LAYPNR) -exit -no_init -threads $(SIM_THREADS) tests/scan/netlist.tcl \
	> $(3) 2>&1 || { tail -n 30 $(3); exit 1; }

# EQUIVALENCE
# $(call eq_prepare,LEVEL,SYNTH_DIR,NETLIST,DIR,SCAN) lays out DIR/in/ and the job, with SCAN 1 for a netlist with
# stitched chains; $(call equivalence,DIR) proves it from the real folder, as a path through a symbolic link is refused.
eq_prepare = tclsh tools/eq_prepare.tcl $(1) $(2) $(3) $(4) $(5) $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS_$(1)),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MACROS_sfs_corr := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
MACROS_sfs_top := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
equivalence = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	|| { tail -n 40 eqcheck.log; exit 1; }
