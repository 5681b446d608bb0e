source [file join [file dirname [info script]] common.tcl]

load_stage scan slow
flow_hook pdn_start

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The partition's TopMetal1 straps are its supply pins. The top adds TopMetal2 straps over the whole die,
# which are its own pins.
if {$level eq "sfs_corr"} {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
# The chip can meet the top's TopMetal2 straps only at the west and east edges, since no metal lies above them,
# so their width is set by the drop along 2.9 mm fed from both ends.
if {$level eq "sfs_top"} {
  add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# MEMORY GRIDS
# The memories' supply pins run upright on Metal4, so Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*}
add_pdn_stripe -grid memories -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# PARTITION GRIDS
if {$level eq "sfs_top"} {
  define_pdn_grid -name partitions -macro -cells {sfs_corr}
  add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}

pdngen
flow_hook pdn_end
save_stage pdn
