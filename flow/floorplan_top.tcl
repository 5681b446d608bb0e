source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing slow
read_verilog $build_dir/sfs_top/synth/sfs_top.v
link_design sfs_top
flow_hook floorplan_start

set block [ord::get_db_block]
set db [ord::get_db]

# OUTLINE
# Two partitions and the channel wide, two partitions and the spine tall.
set partition [$db findMaster sfs_corr]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set row_height [microns [[$db findMaster sg13g2_inv_1] getHeight]]
set site_width [microns [[$db findMaster sg13g2_fill_1] getWidth]]
set channel [expr {$channel_sites * $site_width}]
set spine [spine_height $partition_width $partition_height $row_height $channel]
set die_width [expr {2 * $partition_width + $channel}]
set die_height [expr {2 * $partition_height + $spine}]
set spine_bottom $partition_height
set spine_top [expr {$partition_height + $spine}]
set channel_left $partition_width
set channel_right [expr {$partition_width + $channel}]

set margin_x [expr {$top_margin_sites * $site_width}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x 0 [expr {$die_width - $margin_x}] $die_height]
make_kit_tracks

# PARTITIONS
# Each copy is mirrored so that its pin edge faces the spine and its pins' half faces the channel.
foreach {name place} $partition_places {
  lassign $place orient side row
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partition $name is missing"
  }
  set x [expr {$side eq "west" ? 0 : $channel_right}]
  set y [expr {$row eq "south" ? 0 : $spine_top}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# MEMORIES
# The candidate table sits in the spine next to the channel, the header buffer at the spine's east end.
# Both are centred in the spine's height, clear of the partitions' pin edges, with their pins down.
set memories {}
foreach inst [memory_instances] {
  dict lappend memories [[$inst getMaster] getName] $inst
}
set table [dict get $memories RM_IHPSG13_1P_256x32_c2_bm_bist]
set header [dict get $memories RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $table] != 1 || [llength $header] != 1} {
  error "the top needs one candidate table and one header buffer"
}
foreach {inst right} [list $table $channel_left $header $die_width] {
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set x [snap_down [expr {$right - $top_macro_gap - $width}] $track_pitch_x]
  set y [snap_down [expr {$spine_bottom + ($spine - $height) / 2}] $row_height]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# The channel between the partitions is left to wires and to the buffers that repair puts on them.
add_blockage $channel_left 0 $channel_right $spine_bottom 1
add_blockage $channel_left $spine_top $channel_right $die_height 1
foreach inst [memory_instances] {
  set box [$inst getBBox]
  add_blockage [microns [$box xMin]] [expr {[microns [$box yMin]] - $pin_keepout}] \
    [microns [$box xMax]] [microns [$box yMin]] 1
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# A flipped row's n-well reaches 0.39 um below the row, and the kit wants 1.8 um of p-well between it and the
# n-well at a memory's top edge (NW.b1). A flipped row that starts within 2.2 um above a memory is therefore cut
# back to the memory's halo on either side. The compact spine puts such a row 2.18 um above both top memories.
set well_gap [dbu 2.2]
foreach inst [memory_instances] {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - [dbu $partition_halo]}]
  set right [expr {[$box xMax] + [dbu $partition_halo]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row getOrient] ne "MX" || [$row_box yMin] < [$box yMax] || [$row_box yMin] > [$box yMax] + $well_gap} continue
    if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} continue
    set site [$row getSite]
    set site_step [$site getWidth]
    set name [$row getName]
    set row_left [$row_box xMin]
    set row_right [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_left) / $site_step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y MX HORIZONTAL $west_sites $site_step
    }
    set east_start [expr {$row_left + (($right - $row_left + $site_step - 1) / $site_step) * $site_step}]
    set east_sites [expr {($row_right - $east_start) / $site_step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y MX HORIZONTAL $east_sites $site_step
    }
  }
}

# The channel's rows run to the north and south edges, where the rails and the vias on them would reach past
# the outline, so the first and last row of the channel are taken out.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == [dbu $die_height]} {
    odb::dbRow_destroy $row
  }
}

# PINS
# Every port is on the west edge across the spine, in the order of the pin list, on alternate layers.
set pins [read_pin_order $flow_dir/sfs_top.pins]
set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $pins] ne [lsort $ports]} {
  error "the pin list and the ports differ"
}
set y [snap_down [expr {($spine_bottom + $spine_top - ([llength $pins] - 1) * $top_pin_pitch) / 2}] $track_pitch_y]
set index 0
foreach name $pins {
  set layer [lindex $top_pin_layers [expr {$index % [llength $top_pin_layers]}]]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $top_pin_pitch}]
  incr index
}

# REPORT
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set report [open [stage_dir floorplan]/outline.rpt w]
puts $report "partition                 [format %.2f $partition_width] x [format %.2f $partition_height] um"
puts $report "die                       [format %.2f $die_width] x [format %.2f $die_height] um"
puts $report "die area                  [format %.3f [expr {$die_width * $die_height / 1e6}]] mm2"
puts $report "aspect ratio              [format %.3f [expr {$die_width / $die_height}]]"
puts $report "spine and channel         [format %.2f $spine] um, [format %.2f $channel] um"
puts $report "top cells with scan flops [format %.0f $cell_area] um2"
puts $report "row area                  [format %.0f $free_area] um2"
puts $report "utilization of the rows   [format %.3f [expr {$cell_area / $free_area}]]"
close $report
flow_hook floorplan_end
save_stage floorplan
