set level $::env(LEVEL)
set mode $::env(MODE)
set kit $::env(KIT_REF)

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# DESIGN
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level

# CONSTRAINTS
read_sdc constraints/${level}_${mode}.sdc

# CHECKS
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks -multiple_clock
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
check_run -last {timed clocked}
