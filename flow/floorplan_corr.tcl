source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing slow
read_verilog $build_dir/sfs_corr/synth/sfs_corr.v
link_design sfs_corr
flow_hook floorplan_start

set block [ord::get_db_block]
set db [ord::get_db]

# MEMORIES BY HYPOTHESIS
set slices {}
foreach inst [memory_instances] {
  if {![regexp {g_hyp\D{0,3}(\d+)} [$inst getName] -> index]} {
    error "memory [$inst getName] names no hypothesis"
  }
  set role [expr {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x16_c2_bm_bist" ? "delay" : "sum"}]
  if {[dict exists $slices $index $role]} {
    error "hypothesis $index has two $role memories"
  }
  dict set slices $index $role $inst
}
set slice_count [dict size $slices]
if {$slice_count == 0} {
  error "no memories found in the netlist"
}
for {set index 0} {$index < $slice_count} {incr index} {
  if {![dict exists $slices $index delay] || ![dict exists $slices $index sum]} {
    error "hypothesis $index lacks a memory"
  }
}

# AREA WITH SCAN FLOPS
# The flops become scan flops after this stage, so the outline is sized for their twins.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die of the top is two partitions plus the channel wide and two partitions plus the spine tall, at the
# aspect ratio. With the least spine the partition's width follows from its height, and the core holds the
# cells at the target utilization beside the memories. Where that is narrower than the memory row and the
# inner column, the row and column set the width, and the spine grows to keep the aspect ratio.
set row_height [microns [[$db findMaster sg13g2_inv_1] getHeight]]
set site_width [microns [[$db findMaster sg13g2_fill_1] getWidth]]
set margin_x [expr {$partition_margin_sites * $site_width}]
set margin_y [expr {$partition_margin_rows * $row_height}]
set least_spine [expr {$least_spine_rows * $row_height}]
set channel [expr {$channel_sites * $site_width}]
set core_area [expr {$cell_area / $utilization + $macro_area}]
set offset [expr {2 * $aspect_ratio * $margin_y + ($aspect_ratio * $least_spine - $channel) / 2 - 2 * $margin_x}]
set core_height [expr {(-$offset + sqrt($offset ** 2 + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set core_width [snap_up [expr {$aspect_ratio * $core_height + $offset}] $site_width]

set delay_width [microns [[$db findMaster RM_IHPSG13_2P_256x16_c2_bm_bist] getWidth]]
set sum_width [microns [[$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getWidth]]
if {$outline eq "compact"} {
  set least_width [expr {max($delay_width + $macro_gap + $sum_width, $sum_width + $least_passage)}]
} else {
  set least_width [expr {$delay_width + $macro_gap + $sum_width + $column_width}]
}
if {$core_width < $least_width} {
  set core_width [snap_up $least_width $site_width]
}
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
if {$outline eq "compact"} {
  # The height, snapped to rows, leaves the die under 1.3:1, so the width is taken again from it. Rounding
  # down keeps the spine at its least height.
  set top_height [expr {2 * ($core_height + 2 * $margin_y) + $least_spine}]
  set core_width [snap_down [expr {($aspect_ratio * $top_height - $channel) / 2 - 2 * $margin_x}] $site_width]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_kit_tracks

# SLICES
proc place_memory {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

if {$outline eq "compact"} {
  # Slice 0 lies on the spine-facing (south) edge, slice 1 above it. Slice 1's memories sit in a row along the
  # north edge. Slice 0's sum memory stands alone in the row between the slices, against the west edge, so
  # that the nets between the slices and the pins pass east of it. Slice 0's delay memory sits in the outer
  # (west) half of the south edge, mirrored so that its pins face up into slice 0. Every pin edge faces its
  # own slice's logic. The row between the slices divides the free area equally.
  if {$slice_count != 2} {
    error "the compact outline lays out two slices, not $slice_count"
  }
  set core_top [expr {$margin_y + $core_height}]
  set x $margin_x
  set north_bottom $core_top
  foreach role {delay sum} {
    set inst [dict get $slices 1 $role]
    set height [microns [[$inst getMaster] getHeight]]
    set y [expr {$margin_y + [snap_down [expr {$core_top - $height - $margin_y}] $row_height]}]
    place_memory $inst $x $y R0
    set north_bottom [expr {min($north_bottom, $y)}]
    set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $macro_gap}]
  }

  set south [dict get $slices 0 delay]
  place_memory $south $margin_x $margin_y MX
  set south_area [expr {([microns [[$south getMaster] getWidth]] + $macro_halo) \
    * ([microns [[$south getMaster] getHeight]] + $macro_halo + $pin_keepout)}]

  set middle [dict get $slices 0 sum]
  set middle_height [microns [[$middle getMaster] getHeight]]
  set bands [expr {$north_bottom - $margin_y - $middle_height - 4 * $macro_halo}]
  set slice0_band [expr {($bands + $south_area / $core_width) / 2}]
  set y [expr {$margin_y + [snap_down [expr {$slice0_band + $macro_halo}] $row_height]}]
  place_memory $middle $margin_x $y R0
} else {
  # Slice 0 lies on the spine-facing (south) edge. Each slice's memories sit along its north side with their
  # pins down towards the slice's logic, the delay memory against the west edge.
  set slice_height [expr {$core_height / $slice_count}]
  for {set index 0} {$index < $slice_count} {incr index} {
    set top [expr {$margin_y + ($index + 1) * $slice_height}]
    if {$index < $slice_count - 1} {
      set top [expr {$top - $macro_halo}]
    }
    set x $margin_x
    foreach role {delay sum} {
      set inst [dict get $slices $index $role]
      set height [microns [[$inst getMaster] getHeight]]
      set y [expr {$margin_y + [snap_down [expr {$top - $height - $margin_y}] $row_height]}]
      place_memory $inst $x $y R0
      set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $macro_gap}]
    }
  }
}

# KEEP-OUTS
# The gap between two memories side by side is closed to cells, and a soft band along each pin edge leaves
# room for the pin wiring and for the buffers that repair puts there.
dict for {index memories} $slices {
  set delay [[dict get $memories delay] getBBox]
  set sum [[dict get $memories sum] getBBox]
  if {[$delay yMin] < [$sum yMax] && [$sum yMin] < [$delay yMax]} {
    add_blockage [microns [$delay xMax]] [microns [$sum yMin]] [microns [$sum xMin]] [microns [$sum yMax]] 0
  }
  foreach inst [list [dict get $memories delay] [dict get $memories sum]] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      add_blockage [microns [$box xMin]] [microns [$box yMax]] \
        [microns [$box xMax]] [expr {[microns [$box yMax]] + $pin_keepout}] 1
    } else {
      add_blockage [microns [$box xMin]] [expr {[microns [$box yMin]] - $pin_keepout}] \
        [microns [$box xMax]] [microns [$box yMin]] 1
    }
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CELLS BY HYPOTHESIS
# Synthesis keeps the hierarchical names of registers, memories and clock gates only. A gate belongs to the
# hypothesis whose registers and memories its outputs reach. One that reaches more than one hypothesis, the
# shared registers or a port stays free, as do the shared registers themselves.
proc owner {inst} {
  if {[regexp {^g_hyp\D{0,3}(\d+)} [$inst getName] -> index]} {
    return $index
  }
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    return shared
  }
  return ""
}

proc reached_owners {inst} {
  if {[info exists ::reach($inst)]} {
    return $::reach($inst)
  }
  set ::reach($inst) {}
  set found {}
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} {
      lappend found shared
    }
    foreach input [$net getITerms] {
      if {![$input isInputSignal]} continue
      set load [$input getInst]
      set load_owner [owner $load]
      if {$load_owner eq ""} {
        lappend found {*}[reached_owners $load]
      } else {
        lappend found $load_owner
      }
    }
  }
  set ::reach($inst) [lsort -unique $found]
}

set members {}
set member_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set inst_owner [owner $inst]
  if {$inst_owner eq ""} {
    set reached [reached_owners $inst]
    set inst_owner [expr {[llength $reached] == 1 ? [lindex $reached 0] : "shared"}]
  }
  if {$inst_owner eq "shared"} continue
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  dict lappend members $inst_owner $inst
  if {![dict exists $member_area $inst_owner]} {
    dict set member_area $inst_owner 0.0
  }
  dict set member_area $inst_owner [expr {[dict get $member_area $inst_owner] \
    + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# SLICE REGIONS
# Each hypothesis is fenced into its slice, so that its wires and its gated clock tree need not cross a
# memory row. In the wide outline a region is the band below the slice's memory row and, where the band holds
# too few of the hypothesis' cells at the partition's utilization, a stretch of the inner column beside it.
# Slice 0's stretch starts at the pin edge and the others end at the top of their memory row, so the shared
# logic keeps the column between them. In the compact outline a region is the slice's band less its memories,
# cut back from the inner (east) end to the area that its cells need, so that the shared logic keeps the
# inner end beside the pins and the passage east of the middle row.
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]

proc box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  return $area
}

set region_boxes {}
set region_report {}
if {$outline eq "compact"} {
  set south_box [$south getBBox]
  set middle_box [$middle getBBox]
  set slice0_top [expr {[microns [$middle_box yMin]] - $macro_halo}]
  set south_east [expr {[microns [$south_box xMax]] + $macro_halo}]
  set bands [list \
    [list [list $core_west [expr {[microns [$south_box yMax]] + $macro_halo}] $south_east $slice0_top] \
      [list $south_east [microns [$core yMin]] $core_east $slice0_top]] \
    [list [list $core_west [expr {[microns [$middle_box yMax]] + $macro_halo}] $core_east \
      [expr {$north_bottom - $macro_halo}]]]]
  for {set index 0} {$index < $slice_count} {incr index} {
    set boxes [lindex $bands $index]
    set band_area [box_area $boxes]
    set needed [expr {[dict get $member_area $index] / $core_utilization}]
    set trim 0.0
    if {$needed < $band_area} {
      lassign [lindex $boxes end] x1 y1 x2 y2
      set trim [snap_down [expr {($band_area - $needed) / ($y2 - $y1)}] $site_width]
      lset boxes end [list $x1 $y1 [expr {$x2 - $trim}] $y2]
    }
    lappend region_boxes $boxes
    lappend region_report [format "slice %d region: %d cells, %.0f um2, band %.0f um2, cut back %.2f um" $index \
      [llength [dict get $members $index]] [dict get $member_area $index] $band_area $trim]
  }
} else {
  set row_east [tcl::mathfunc::max {*}[lmap inst [memory_instances] { microns [[$inst getBBox] xMax] }]]
  set column_start [expr {$row_east + $macro_halo}]
  set band_bottom [microns [$core yMin]]
  for {set index 0} {$index < $slice_count} {incr index} {
    set boxes {}
    set row [list [dict get $slices $index delay] [dict get $slices $index sum]]
    for {set position 0} {$position < [llength $row]} {incr position} {
      set box [[lindex $row $position] getBBox]
      set west [expr {$position == 0 ? $core_west : [microns [$box xMin]]}]
      if {$position == [llength $row] - 1} {
        set east $column_start
      } else {
        set east [microns [[[lindex $row [expr {$position + 1}]] getBBox] xMin]]
      }
      lappend boxes [list $west $band_bottom $east [expr {[microns [$box yMin]] - $macro_halo}]]
    }
    set band_area [box_area $boxes]

    set needed [expr {[dict get $member_area $index] / $core_utilization}]
    set column_height [snap_up [expr {max(0.0, $needed - $band_area) / ($core_east - $column_start)}] $row_height]
    set row_top [tcl::mathfunc::max {*}[lmap inst $row { microns [[$inst getBBox] yMax] }]]
    if {$index == 0} {
      set column_bottom [microns [$core yMin]]
    } else {
      set column_bottom [expr {$row_top - $column_height}]
    }
    if {$column_height > 0} {
      lappend boxes [list $column_start $column_bottom $core_east [expr {$column_bottom + $column_height}]]
    }
    lappend region_boxes $boxes
    lappend region_report [format "slice %d region: %d cells, %.0f um2, band %.0f um2, column stretch %.2f um" $index \
      [llength [dict get $members $index]] [dict get $member_area $index] $band_area $column_height]
    set band_bottom [expr {$row_top + $macro_halo}]
  }
}

for {set index 0} {$index < $slice_count} {incr index} {
  set region [odb::dbRegion_create $block slice$index]
  $region setRegionType EXCLUSIVE
  foreach box [lindex $region_boxes $index] {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set group [odb::dbGroup_create $region slice$index]
  foreach inst [dict get $members $index] {
    $group addInst $inst
  }
}

# PINS
# Every pin is on the south edge in its east half, with clk_sym at the middle of the edge where the
# H-tree tap lands. The chain pins take the inner corner, next to the neighbouring partitions.
set pins {}
foreach pattern $partition_pin_order {
  set names [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
    set name
  }]
  foreach name [lsort -dictionary $names] {
    if {$name ni $pins} {
      lappend pins $name
    }
  }
}
set signal_count [llength [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]]
if {[llength $pins] != $signal_count} {
  error "the pin order covers [llength $pins] of $signal_count ports"
}

set clock_x [snap_down [expr {$die_width / 2}] $track_pitch_x]
place_pin -pin_name clk_sym -layer $partition_pin_layer -location [list $clock_x 0] -force_to_die_boundary
set first_x [snap_up [expr {$clock_x + $clock_pin_gap}] $track_pitch_x]
set last_x [snap_down [expr {$die_width - $partition_pin_margin}] $track_pitch_x]
set pin_pitch [snap_down [expr {($last_x - $first_x) / ([llength $pins] - 2)}] $track_pitch_x]
set x $first_x
foreach name [lrange $pins 1 end] {
  place_pin -pin_name $name -layer $partition_pin_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

# REPORT
set report [open [stage_dir floorplan]/outline.rpt w]
puts $report "outline                   $outline"
puts $report "hypotheses (slices)       $slice_count"
puts $report "cell area with scan flops [format %.0f $cell_area] um2"
puts $report "memory area               [format %.0f $macro_area] um2"
puts $report "core                      [format %.2f $core_width] x [format %.2f $core_height] um"
puts $report "die                       [format %.2f $die_width] x [format %.2f $die_height] um"
puts $report "utilization               [format %.3f [expr {$cell_area / ($core_width * $core_height - $macro_area)}]]"
puts $report "pins                      [llength $pins], pitch $pin_pitch um, clk_sym at x = $clock_x um"
foreach line $region_report {
  puts $report $line
}
set spine [spine_height $die_width $die_height $row_height $channel]
set top_width [expr {2 * $die_width + $channel}]
set top_height [expr {2 * $die_height + $spine}]
puts $report "spine                     [format %.2f $spine] um"
puts $report "top die                   [format %.2f $top_width] x [format %.2f $top_height] um,\
  [format %.3f [expr {$top_width * $top_height / 1e6}]] mm2, [format %.3f [expr {$top_width / $top_height}]]:1"
close $report
flow_hook floorplan_end
save_stage floorplan
