source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

# Profile of the top's spine along x: the top's own cell area in each bin, and the signal wires on each
# horizontal layer that cross the bin's west edge inside the spine. Reads STAGE (default route).
if {[catch {
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
  set bin [expr {[info exists ::env(BIN)] ? $::env(BIN) : 100.0}]
  read_db $build_dir/sfs_top/$stage/sfs_top.odb
} message]} {
  puts "report_spine: $message"
  exit 1
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]

# SPINE
set spine_bottom 0.0
set spine_top [microns [$die dy]]
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sfs_corr"} continue
  incr partitions
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
  }
}
if {$partitions != 4} {
  puts "report_spine: found $partitions partitions"
  exit 1
}
set spine [expr {$spine_top - $spine_bottom}]
set bins [expr {int(ceil($die_width / $bin))}]

# CELLS
set area [lrepeat $bins 0.0]
set macro [lrepeat $bins 0.0]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sfs_corr"} continue
  set box [$inst getBBox]
  if {[$master isBlock]} {
    for {set index 0} {$index < $bins} {incr index} {
      set x1 [expr {max($index * $bin, [microns [$box xMin]])}]
      set x2 [expr {min(($index + 1) * $bin, [microns [$box xMax]])}]
      if {$x2 > $x1} {
        lset macro $index [expr {[lindex $macro $index] + ($x2 - $x1) * [microns [$box dy]]}]
      }
    }
    continue
  }
  set cell [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set index [expr {min($bins - 1, int(([microns [$box xMin]] + [microns [$box xMax]]) / 2 / $bin))}]
  lset area $index [expr {[lindex $area $index] + $cell}]
  set total [expr {$total + $cell}]
}

# WIRES ACROSS EACH BIN EDGE
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
    lappend layers [$layer getName]
  }
}
foreach name $layers {
  set crossings($name) [lrepeat $bins 0]
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isSegment]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers || [$shape getDX] <= [$shape getDY]} continue
      set y [expr {([microns [$shape yMin]] + [microns [$shape yMax]]) / 2}]
      if {$y < $spine_bottom || $y > $spine_top} continue
      set low [microns [$shape xMin]]
      set high [microns [$shape xMax]]
      for {set index [expr {int(ceil($low / $bin))}]} {$index * $bin < $high && $index < $bins} {incr index} {
        lset crossings($layer) $index [expr {[lindex $crossings($layer) $index] + 1}]
      }
    }
  }
}

# REPORT
puts [format "stage %s, spine %.2f to %.2f um (%.2f um), bins of %.0f um" $stage $spine_bottom $spine_top $spine $bin]
puts [format "top cell area %.0f um2" $total]
puts [format "%8s %10s %10s %7s %s" "x um" "cells um2" "macro um2" "share" [join [lmap name $layers { format %9s $name }]]]
for {set index 0} {$index < $bins} {incr index} {
  set rows [expr {$bin * $spine - [lindex $macro $index]}]
  set share [expr {$rows > 0 ? [lindex $area $index] / $rows : 0.0}]
  puts [format "%8.0f %10.0f %10.0f %7.3f %s" [expr {$index * $bin}] [lindex $area $index] [lindex $macro $index] $share \
    [join [lmap name $layers { format %9d [lindex $crossings($name) $index] }]]]
}
