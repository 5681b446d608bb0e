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
# The straps lie on the lines that every partition leaves free of its TopMetal2 fill (settings.tcl), from the
# first line a strap's width clear of the die's edge.
if {$level eq "sfs_top"} {
  set step [expr {$strap_pitch / 2.0}]
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sfs_corr"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MY}} {
      set line [expr {[microns [$box yMin]] + $top_strap_phase}]
    } else {
      set line [expr {[microns [$box yMax]] - $top_strap_phase}]
    }
    lappend lines [expr {fmod(fmod($line, $step) + $step, $step)}]
  }
  if {[llength $lines] != 4} {
    error "the top needs four partitions, found [llength $lines]"
  }
  set top_strap_offset [lindex $lines 0]
  while {$top_strap_offset - $top_strap_width / 2.0 < $top_strap_width} {
    set top_strap_offset [expr {$top_strap_offset + $step}]
  }
  puts [format "TopMetal2 straps from %.3f um, every %.3f um" $top_strap_offset $step]
  add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $strap_pitch -offset $top_strap_offset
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

# Every TopMetal2 strap must lie on a line that each partition leaves free, in the partition's own frame.
if {$level eq "sfs_top"} {
  set centres {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
        lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] < 2} {
    error "the top has no TopMetal2 straps"
  }
  set step [expr {[dbu $strap_pitch] / 2}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sfs_corr"} continue
    set box [$inst getBBox]
    foreach centre $centres {
      if {[$inst getOrient] in {R0 MY}} {
        set local [expr {$centre - [$box yMin]}]
      } else {
        set local [expr {[$box yMax] - $centre}]
      }
      if {$local < -$step || $local > [$box dy] + $step} continue
      set offset [expr {($local - [dbu $top_strap_phase]) % $step}]
      if {$offset != 0} {
        error "the TopMetal2 strap at [microns $centre] um is off the free lines of [$inst getName] by [microns $offset] um"
      }
    }
  }
  puts "[llength $centres] TopMetal2 straps, all on the partitions' free lines"
}
flow_hook pdn_end
save_stage pdn
