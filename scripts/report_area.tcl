source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

if {[catch {
  set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$level/place/$level.def"}]
  read_physical
  read_def $def
} message]} {
  puts "report_area: $message"
  exit 1
}

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [microns [[$db findMaster sg13g2_inv_1] getHeight]]
set site_width [microns [[$db findMaster sg13g2_fill_1] getWidth]]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Macros count only where they cover the core: the top's partitions reach past its east and west margins.
set cell_count 0
set cell_area 0.0
set flop_count 0
set macro_count 0
set macro_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    incr macro_count
    set macro_area [expr {$macro_area + [microns $width] * [microns $height]}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr flop_count
    }
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

if {$level eq "sfs_corr"} {
  set channel [expr {$channel_sites * $site_width}]
  set top_width [expr {2 * $die_width + $channel}]
  set top_height [expr {2 * $die_height + [spine_height $die_width $die_height $row_height $channel]}]
} else {
  set top_width $die_width
  set top_height $die_height
}

puts [format "%-34s %s" "$level" [file tail $def]]
puts [format "%-34s %.2f x %.2f um" "die" $die_width $die_height]
puts [format "%-34s %.2f x %.2f um" "core" [microns [$core dx]] [microns [$core dy]]]
puts [format "%-34s %d" "standard cells" $cell_count]
puts [format "%-34s %d" "scan flops" $flop_count]
puts [format "%-34s %.0f um2" "standard-cell area" $cell_area]
puts [format "%-34s %d cells, %.0f um2, %.2f%% of the cell area" "ECO reserve" $spare_count $spare_area \
  [expr {100 * $spare_area / $cell_area}]]
puts [format "%-34s %d, %.0f um2 in the core" "macros" $macro_count $macro_area]
puts [format "%-34s %.3f" "utilization (cells / core less macros)" [expr {$cell_area / ($core_area - $macro_area)}]]
puts [format "%-34s %.3f" "utilization with the ECO reserve" \
  [expr {($cell_area + $spare_area) / ($core_area - $macro_area)}]]
puts [format "%-34s %.2f x %.2f um, %.3f mm2, %.3f:1" "top outline" \
  $top_width $top_height [expr {$top_width * $top_height / 1e6}] [expr {$top_width / $top_height}]]

# TARGETS
# The partition is judged on its netlist at RTL freeze, with scan flops and before the placer's repairs, so the
# make target gives the scan stage's layout. Utilization is a whole percent.
if {![info exists ::env(CHECK)] || !$::env(CHECK)} {
  exit 0
}
set problems {}
if {$spare_count == 0} {
  lappend problems "the layout holds no ECO reserve"
}
if {$level eq "sfs_corr"} {
  set used [expr {round(100 * $cell_area / ($core_area - $macro_area))}]
  if {$used != 63} {
    lappend problems "partition utilization is $used%, not 63%"
  }
}
set top_area [expr {$top_width * $top_height / 1e6}]
if {$top_area > 7.0} {
  lappend problems [format "the outline is %.3f mm2, over 7 mm2" $top_area]
}
if {abs($top_width / $top_height - 1.3) > 0.005} {
  lappend problems [format "the outline is %.3f:1, not 1.3:1" [expr {$top_width / $top_height}]]
}
if {[llength $problems]} {
  puts "FAIL: area of $level"
  foreach problem $problems {
    puts "     $problem"
  }
  exit 1
}
puts "PASS: area of $level"
