lassign $argv level out package context threads
set root [pwd]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

# LIBRARIES
set macros [dict get {
  sfs_corr {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
  sfs_top {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
} $level]
set_thread_count $threads
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELLS THAT MUST NOT APPEAR
# Scan flops are swapped in after the floorplan and delay cells are kept for hold repair. The design has no latch,
# three-state driver or bus keeper, and clock gates come only from the RTL's own instances.
set_dont_use {
  sg13g2_sdf* sg13g2_dlygate4sd* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
# The kit's Liberty bars its gating cell, which the RTL instantiates once per hypothesis.
unset_dont_use sg13g2_slgcp_1

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and equal ones too, so that the sign-off RTL
# comparison can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
# The design description of the level lists the RTL; the package may be a scratch copy.
set description [dict get {sfs_corr designs/sfs_corr.json sfs_top design.json} $level]
set handle [open $root/$description]
set text [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
  error "$description lists no files"
}
set sources {}
foreach {-> file} [regexp -all -inline {"([^"]+)"} $listed] {
  lappend sources [expr {$file eq "rtl/sfs_pkg.sv" ? $package : "$root/$file"}]
}
if {$package ni $sources} {
  error "$description does not list rtl/sfs_pkg.sv"
}
if {$level eq "sfs_top"} {
  read_rtl -top sfs_top -blackbox sfs_corr -ignore_assertions {*}$sources
} else {
  read_rtl -top $level -ignore_assertions {*}$sources
}

# CONSTRAINTS
set_reset_inputs [dict get {sfs_corr rst_n sfs_top {rst_sym_n apb_presetn}} $level]
set ::CONTEXT $context
read_sdc -read_dir /opt/signoff $root/constraints/${level}_func.sdc

# Port delays count from the registers' mean clock arrival, so the estimate's own clock tree must not shift them.
set_layout_estimate -figures {latency 0}

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/$level.v
write_reference -findings $out/reference.findings $out/reference.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 1 -digits 3 > $out/worst_path.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
