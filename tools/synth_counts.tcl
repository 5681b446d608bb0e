lassign $argv liberty output
set runs [lrange $argv 2 end]

# CELL AREAS
set areas {}
set handle [open $liberty]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
    set current $cell
  } elseif {[regexp {^\s*area\s*:\s*([\d.]+)} $line -> area] && [info exists current]} {
    dict set areas $current $area
    unset current
  }
}
close $handle

# One level's counts: all cells, cells less buffers and ties, standard-cell area and that area with scan flops.
proc level_counts {report areas} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set all 0
  set drivers 0
  set area 0.0
  set scan_area 0.0
  set gates 0
  set seen 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(sg13g2_\w+)\s*$} $line -> count cell_area cell]} {
      continue
    }
    incr seen
    incr all $count
    set area [expr {$area + $cell_area}]
    set twin_area $cell_area
    if {[regexp {^sg13g2_(buf_|dlygate|tiehi|tielo)} $cell]} {
      incr drivers $count
    }
    if {$cell eq "sg13g2_slgcp_1"} {
      incr gates $count
    }
    if {[regexp {^sg13g2_(dfrbp\w*)$} $cell -> flop]} {
      set twin sg13g2_s$flop
      if {![dict exists $areas $twin]} {
        error "$report: no scan flop $twin for $cell in the library"
      }
      set twin_area [expr {$count * [dict get $areas $twin]}]
    }
    set scan_area [expr {$scan_area + $twin_area}]
  }
  if {!$seen} {
    error "$report holds no cell counts"
  }
  return [dict create all $all logic [expr {$all - $drivers}] area $area scan_area $scan_area gates $gates]
}

# TABLE
set budget 136000
set lines {}
lappend lines [format "%-10s %-9s %9s %9s %12s %14s %6s" run level cells logic area_um2 scan_area_um2 gates]
foreach {label corr top} $runs {
  set partition [level_counts $corr/cells.txt $areas]
  set upper [level_counts $top/cells.txt $areas]
  set total {}
  foreach key {all logic area scan_area} {
    dict set total $key [expr {4 * [dict get $partition $key] + [dict get $upper $key]}]
  }
  dict set total gates [expr {4 * [dict get $partition gates] + [dict get $upper gates]}]
  foreach {level figures} [list sfs_corr $partition sfs_top $upper total $total] {
    lappend lines [format "%-10s %-9s %9d %9d %12.0f %14.0f %6d" $label $level \
      [dict get $figures all] [dict get $figures logic] [dict get $figures area] [dict get $figures scan_area] \
      [dict get $figures gates]]
  }
  lappend lines [format "%-10s %-9s %8.1f%% %8.1f%%" $label "of $budget" \
    [expr {100.0 * [dict get $total all] / $budget}] [expr {100.0 * [dict get $total logic] / $budget}]]
}
set handle [open $output w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
