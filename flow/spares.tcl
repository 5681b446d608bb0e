# CLUSTER SITES
# The grid covers the partition's core, and the spine between the partitions at the top. A tile whose centre
# falls on a memory or a keep-out takes the nearest free spot within the tile, and a tile with none is left
# out. Each site is named after its row and column and the floorplan region that holds it.
proc spare_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x1 [microns [$core xMin]]
  set x2 [microns [$core xMax]]
  if {$::level eq "sfs_corr"} {
    return [list $x1 [microns [$core yMin]] $x2 [microns [$core yMax]]]
  }
  set middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
  set y1 [microns [$core yMin]]
  set y2 [microns [$core yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sfs_corr"} continue
    set box [$inst getBBox]
    if {[microns [$box yMax]] < $middle} {
      set y1 [expr {max($y1, [microns [$box yMax]] + $::partition_halo)}]
    } else {
      set y2 [expr {min($y2, [microns [$box yMin]] - $::partition_halo)}]
    }
  }
  list $x1 $y1 $x2 $y2
}

proc spare_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[microns [$box xMin]] - 4.0}] [expr {[microns [$box yMin]] - 4.0}] \
      [expr {[microns [$box xMax]] + 4.0}] [expr {[microns [$box yMax]] + 4.0}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return $boxes
}

proc spare_footprint {x y} {
  list [expr {$x - 25.0}] [expr {$y - 8.0}] [expr {$x + 25.0}] [expr {$y + 8.0}]
}

proc spare_fits {x y area keepouts} {
  lassign [spare_footprint $x $y] fx1 fy1 fx2 fy2
  lassign $area ax1 ay1 ax2 ay2
  if {$fx1 < $ax1 || $fy1 < $ay1 || $fx2 > $ax2 || $fy2 > $ay2} {
    return 0
  }
  foreach box $keepouts {
    lassign $box kx1 ky1 kx2 ky2
    if {$fx1 < $kx2 && $kx1 < $fx2 && $fy1 < $ky2 && $ky1 < $fy2} {
      return 0
    }
  }
  return 1
}

proc spare_region {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [microns [$box xMin]] && $x < [microns [$box xMax]] && $y >= [microns [$box yMin]] && $y < [microns [$box yMax]]} {
        return [$region getName]
      }
    }
  }
  expr {$::level eq "sfs_corr" ? "shared" : "spine"}
}

proc spare_sites {} {
  set area [spare_box]
  lassign $area x1 y1 x2 y2
  set keepouts [spare_keepouts]
  set columns [expr {max(1, round(($x2 - $x1) / $::spare_pitch))}]
  set rows [expr {max(1, round(($y2 - $y1) / $::spare_pitch))}]
  set tile_width [expr {($x2 - $x1) / $columns}]
  set tile_height [expr {($y2 - $y1) / $rows}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set tx1 [expr {$x1 + $column * $tile_width}]
      set ty1 [expr {$y1 + $row * $tile_height}]
      set tile [list $tx1 $ty1 [expr {$tx1 + $tile_width}] [expr {$ty1 + $tile_height}]]
      set cx [expr {$tx1 + $tile_width / 2}]
      set cy [expr {$ty1 + $tile_height / 2}]
      set best ""
      for {set dy 0.0} {$dy <= $tile_height / 2} {set dy [expr {$dy + 3.78}]} {
        for {set dx 0.0} {$dx <= $tile_width / 2} {set dx [expr {$dx + 4.8}]} {
          if {$best ne "" && $dx + $dy >= [lindex $best 0]} break
          foreach {sx sy} [list $dx $dy -$dx $dy $dx -$dy -$dx -$dy] {
            set x [expr {$cx + $sx}]
            set y [expr {$cy + $sy}]
            if {[spare_fits $x $y $tile $keepouts] && [spare_fits $x $y $area $keepouts]} {
              set best [list [expr {$dx + $dy}] $x $y]
              break
            }
          }
        }
      }
      if {$best eq ""} {
        puts "spare tile r${row}c$column: no free spot"
        continue
      }
      lassign $best -> x y
      lappend sites [list r${row}c$column [spare_region $x $y] $x $y]
    }
  }
  puts [format "spare grid %d x %d, tiles %.1f x %.1f um, %d sites" $columns $rows $tile_width $tile_height [llength $sites]]
  return $sites
}

# CLUSTERS
# The clusters are fixed in place ahead of global placement, so that the placer spreads the logic round them.
# A flop's reset is tied inactive and its data low. Its clock, scan data and scan enable are connected in the
# placement stage, with the clock trees and the scan chains. Every other input is tied low, and every other
# output is left open.
proc spare_tie {block site kind count} {
  set db [ord::get_db]
  set master [$db findMaster sg13g2_tie$kind]
  set name $::spare_prefix${site}_tie${kind}_$count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]] connect $net
  return [list $inst $net]
}

proc spare_row {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return $row
    }
  }
  return ""
}

proc insert_spares {sites report_path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_masters [dict values $::scan_twins]
  set row_height [microns [[$db findMaster sg13g2_inv_1] getHeight]]
  set site_width [microns [[$db findMaster sg13g2_fill_1] getWidth]]
  set core [$block getCoreArea]
  set core_x [microns [$core xMin]]
  set core_y [microns [$core yMin]]

  set report [open $report_path w]
  puts $report [format "%-8s %-8s %9s %9s %6s %9s" site region x y cells area]
  set total 0
  set total_area 0.0
  foreach site $sites {
    lassign $site label region x y
    set flops {}
    set gates {}
    dict for {name count} $::spare_mix {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "no master $name"
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master $::spare_prefix${label}_[string range $name 7 end]_$index]
        if {$name in $scan_masters} {
          lappend flops $inst
        } else {
          lappend gates $inst
        }
      }
    }

    lassign [spare_tie $block $label hi 0] high high_net
    set lows {}
    set low_net ""
    set low_loads $::spare_tie_fanout
    foreach inst [concat $flops $gates] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SCD SCE}} continue
        if {$pin eq "RESET_B"} {
          $iterm connect $high_net
          continue
        }
        if {$low_loads == $::spare_tie_fanout} {
          lassign [spare_tie $block $label lo [llength $lows]] low low_net
          lappend lows $low
          set low_loads 0
        }
        $iterm connect $low_net
        incr low_loads
      }
    }

    # Flops and ties on one row, gates on the row above.
    set base [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
    foreach line [list [concat $flops [list $high] $lows] $gates] offset {0 1} {
      set row_y [dbu [expr {$base + $offset * $row_height}]]
      set row [spare_row $row_y]
      if {$row eq ""} {
        error "no row at [microns $row_y] um for spare cluster $label"
      }
      set width 0.0
      foreach inst $line {
        set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
      }
      set cursor [expr {$core_x + round(($x - $width / 2 - $core_x) / $site_width) * $site_width}]
      foreach inst $line {
        $inst setOrient [$row getOrient]
        $inst setLocation [dbu $cursor] $row_y
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + [microns [[$inst getMaster] getWidth]]}]
      }
    }
    set cells [concat $flops $gates [list $high] $lows]
    set area 0.0
    foreach inst $cells {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    incr total [llength $cells]
    set total_area [expr {$total_area + $area}]
    puts $report [format "%-8s %-8s %9.2f %9.2f %6d %9.1f" $label $region $x $y [llength $cells] $area]
  }
  puts $report [format "clusters %d, cells %d, area %.1f um2" [llength $sites] $total $total_area]
  close $report
  puts "inserted [llength $sites] spare clusters, $total cells"
}

# SPARE CLOCKS
# Once the logic is placed, a cluster's first flop hangs on the clock port of the nearest register, and its second
# on that of the nearest register of another clock within reach, or on the first one's. The tree then drives
# them as sinks, so that a change needs no clock routing, and the APB logic on its own clock has spares too.
proc connect_spare_clocks {report_path} {
  set block [ord::get_db_block]
  set scan_masters [dict values $::scan_twins]
  set registers {}
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp "^${::spare_prefix}(r\\d+c\\d+)_" [$inst getName] -> label]} {
      dict lappend clusters $label $inst
      continue
    }
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set port [clock_source [$inst findITerm CLK]]
    if {$port eq ""} {
      error "no clock port reaches [$inst getName]"
    }
    set box [$inst getBBox]
    lappend registers [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $port]
  }
  if {[dict size $clusters] == 0} {
    error "no spare clusters"
  }

  set report [open $report_path w]
  puts $report [format "%-8s %9s %9s  %s" site x y clocks]
  dict for {label cells} $clusters {
    set x 0.0
    set y 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      set x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]] / [llength $cells]}]
      set y [expr {$y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $cells]}]
    }
    set nearest {}
    foreach register $registers {
      lassign $register rx ry port
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {![dict exists $nearest $port] || $distance < [dict get $nearest $port]} {
        dict set nearest $port $distance
      }
    }
    set ranked [lsort -real -stride 2 -index 1 $nearest]
    set ports [list [lindex $ranked 0] [lindex $ranked 0]]
    if {[llength $ranked] > 2 && [lindex $ranked 3] <= $::spare_reach} {
      lset ports 1 [lindex $ranked 2]
    }
    set flops [lsort [lmap inst $cells {
      if {[$inst findITerm CLK] eq "NULL"} continue
      $inst getName
    }]]
    foreach name $flops port $ports {
      if {$port eq ""} {
        set port [lindex $ports 0]
      }
      [[$block findInst $name] findITerm CLK] connect [[$block findBTerm $port] getNet]
    }
    puts $report [format "%-8s %9.2f %9.2f  %s" $label $x $y [join $ports " "]]
  }
  close $report
}
